Adder margin in synthesis and scan stitching
============================================

``place-10`` is the first placement with the scan chains stitched in the flow
and with the synthesis margin on the adder stages. ``place-11`` adds buffers on
long chain hops. Both use the netlist of commit a3accea's synthesis script on
the RTL of b855775.

=================  ==========  ==========  ==========
Figure             place-09    place-10    place-11
=================  ==========  ==========  ==========
commit             75e8375     33528b7     42cbbac
WNS (ps)           -80.4       -107.7      -44.7
TNS (ns)           -17.7       -30.1       -3.2
failing ends       623         788         221
adder stages (ps)  -80.4       -107.7      -6.8
hop buffers        no chains   0           237
placed cells       102,386     108,825     109,434
utilization        63.2%       64.6%       64.7%
=================  ==========  ==========  ==========

Adders
------

Synthesis reports the clock as out of reach and aims the whole design at what
it can reach, so the adders' 28-bit sums and the exponent differences of stage
1 came out as ripple chains of MAJ and FA cells (24 in a row on the worst
stage 3 path). Alone, the adder module meets 667 ps in synthesis with a
prefix adder, so the structure is not the limit. The synthesis script now puts
a margin of 300 ps on the registers of the four adder stages. On the netlist
of 096a2d1 without scan, placement then met timing (WNS +1.2 ps, TNS 0) for
3% more cells. This trial run is not in the table.

Scan hops
---------

With the chains stitched, ``place-10`` lost most of that gain. Its worst path
started at ``u_slice_2.rx_delay_q5[9]``, an SDFHx1 whose output also drove the
scan input of the next flop on its chain 39 um away:

::

    fanout  cap   slew  delay  time
         2    9    146    274   274 ^ u_slice_2.rx_delay_q5[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

Chains are ordered by location, so most hops are short (1.5 um on average),
but 209 hops were over 20 um and 35 over 50 um, up to 263 um where a chain
leaves one region for the next. The stitching script now puts a buffer beside
the driving flop of every hop over 20 um (237 in ``place-11``), so the hop's
wire no longer loads the functional output. The scan check and the shift test
pass with the buffers in the chains.

What is left
------------

In ``place-11`` the worst ends are the scheduler's bank command (-44.7 ps) and
write queue count (-38.2 ps), the sequencer's send peer (-41.8 ps) and release
flag (-37.4 ps), and the scoreboard's pointer increments (-29.1 ps). All are
control paths whose RTL is being shortened. Hold at placement was -7.1 ps,
before the clock tree and its hold repair.

Not checked: other seeds; the trial without scan was made on an older netlist,
so its +1.2 ps is not directly comparable.
