RTL repairs laid out (route-22, route-23)
=========================================

The RTL repairs (the end of a collective after its last send, the store beat
held across an abort, the command order in the crossing, the classification
of out-of-range indices, the error interrupt's events, STATUS in a core reset,
the send peer register and the send-first rule) change the netlist, so the
layout was built again by main's flow. Before that, the output port rule was
mended on route-21.

Output ports
------------

Sign-off's electrical check had failed route-21 on one port:

::

    tx_tvalid meets logic with no buffer between

The port's net met no other logic, but an AND gate drove it. Placement took
the port buffer off an output when its loads were registers only, and never
looked at the driver. Placement now keeps the buffer unless a register,
buffer or inverter drives the output, and the finishing stage gives an output
its own net behind a buffer wherever logic still meets it (f620d18). On
route-21's routed database the edit buffered tx_tvalid alone, the router read
the same slack, and sign-off's electrical check passed (13 of 13 items,
1,004 s). The hand-off views of that layout passed every check, the Liberty
check included, which had failed on route-16.

On the repaired RTL, 89 outputs lose their buffer at placement (45 on
route-21) and the finishing stage finds none to buffer.

The repaired RTL
----------------

route-22 was a trial of every repair but the send-first rule (ea0b388), and
route-23 is main's flow at a5c60cf. Synthesis gives 90,953 cells, 291 more
than before. After the tree, setup read -15.5 ps at SS; routing and the
repair on extracted wires took it to +0.6 ps.

=========  ========  ========  =======  =====  ========
Run        Setup     Hold      Cells    Util.  Markers
=========  ========  ========  =======  =====  ========
route-21   +16.2 ps  +5.1 ps   106,605  64.3%  0
route-22   +6.5 ps   +5.1 ps   n/a      n/a    0
route-23   +0.6 ps   +5.1 ps   107,516  64.6%  0
=========  ========  ========  =======  =====  ========

Setup and hold are the router's extraction after the finishing stage. The
worst setup paths of route-23 at SS:

::

    0.6  u_bank_sched.command[20]  -> u_slice_2.queue_head_q[36]
    2.8  u_slice_2.queue_load_q[2] -> u_slice_2.queue_head_q[23]
    4.2  u_bank_sched.tx_credits_one_q -> u_seq.tx_code_q[2]
    5.2  u_slice_2.operand_q[42]   -> u_slice_2.u_lane_1.stage1_q[30]

Between route-22 and route-23 only the send-first rule changed, and the
worst slack fell from +6.5 to +0.6 ps. The rule adds an input to the grant's
busy and queue terms, and route-23's worst path starts at the bank command
that the grant registers. The cell-count goal's pending row now states
route-23's 107,516 cells.

Not done: the send-first rule was not timed alone at placement, and no trial
sought the slack back.
