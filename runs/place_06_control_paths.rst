Control paths shortened
=======================

``place-12`` is the first placement that meets the clock at SS with 5% OCV,
the uncertainty and ideal clocks, with the scan chains stitched. It is
``make synth place checks scan`` at commit 910fcd2.

=====================  ==========  ==========
Figure                 place-11    place-12
=====================  ==========  ==========
commit                 42cbbac     910fcd2
WNS (ps)               -44.7       +9.5
TNS (ns)               -3.2        0
failing ends           221         0
worst hold (ps)        -7.1        +2.6
synthesized cells      91,103      90,636
registers              30,779      31,072
placed cells           109,434     108,390
utilization            64.7%       64.6%
SLVT share             14.3%       11.4%
=====================  ==========  ==========

Between the two runs the RTL of the receive port, the bank scheduler, the
scoreboard, the early buffer and the sequencer changed. Each unit now forms
its late decisions from registers prepared a cycle ahead (the write queue's
hold flag, each bank's oldest queued write and its age order, the lookup row
and its scoreboard bit, the send region tables, the early buffer's park slot
and replay pick), and the bank grant is worked out both with and without the
operand read of the beat at E1 and picked at the end. The commits give the
path figures of each change in synthesis. The testbench gives the same
figures as before (16 of 16 bench items; stream rate, latency and cycles
unchanged).

Slack by class at placement:

=============  =========  ====
Class          Worst ps   Ends
=============  =========  ====
input          +27.9      met
output         +41.6      met
raw reset      +41.4      met
SRAM read      +123.5     met
core_clk       +9.5       met
=============  =========  ====

Synthesis still reports the clock as out of reach (FLOW-040, missed by
205 ps by its estimate, latest path from ``dma_st_tready`` into the store
FIFO count), so it aims short of the clock everywhere but the adder stages,
which carry their margin. Placement repair closes the rest. The store and send
handshake inputs fan out to every port data register, and synthesis leaves
that tree to layout, where the port strips keep it short.

In the first try of this run, the scan check failed chain 10: repair had put
a pair of inverters (INVx2 and CKINVDCx20) on its last hop, and the check
traced chains through buffers and plain inverters only. It now traces through
the clock inverters too, and all 16 chains pass, as does the shift test.

Not checked: timing with a built clock tree (the tree stage is next), other
seeds.
