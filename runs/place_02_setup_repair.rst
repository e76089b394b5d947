Setup repair at placement
=========================

Run ``place-02`` added the repair steps of a normal placement stage to the flow: port
buffers, electrical repair, detailed placement, setup repair on placement wires and
a second detailed placement. Hold is left for the clock tree, where the SRAM
inputs get their delay cells. From this run on, timing is read as sign-off reads
it (the tool settings are under ``tools/``), so every later figure is slower than
the plain tables of ``place-01`` by a few percent.

The repair stopped early. The ends from the raw resets miss by 640 ps on a bound
that no repair can meet, so the repair took the whole clock to be out of reach and
gave up after a short pass. TNS grew from -148 ns to -350 ns under the new reading,
and 5,957 ends still missed.

Run ``place-03`` asks the repair to go on past such a miss and close every other end
that is within reach. It took 197 s instead of 21 s.

=================  ===========  ===========
Figure             place-02     place-03
=================  ===========  ===========
WNS (ps)           -644         -637
TNS (ps)           -349,602     -241,822
core_clk inside    -343         -265 (-124,078 ps, 1,975 ends)
input ports        n/a          -210 (-19,117 ps, 369 ends)
SRAM write         -136         -25
placed cells       104,604      104,444
utilization        62.6%        62.9%
=================  ===========  ===========

The input ports now miss more than the core. ``dma_ld_tvalid`` still crosses the
die to 512 enables, so the next step fences the port registers.
