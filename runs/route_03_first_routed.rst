First routed layout
===================

``route-03`` is the committed flow from a fresh synthesis of the frozen RTL
(306067a) through ``make gds``: placement ``place-16``, tree ``cts-06``, the
route stage and the finishing stage, all on the scripts of 68654f5 (the route
stage's extraction moved into the finishing stage at f284b39, after the
database had been written, so the routed database is the same). It is the
first layout routed in detail to a GDS. It is not clean.

==========================  ==================  ========================
Figure                      Value               Stage
==========================  ==================  ========================
placed WNS, ideal clocks    -19.6 ps            place-16
tree setup WNS (SS)         -193.6 ps           cts-06
tree hold WNS (FF)          -18.3 ps            cts-06, 13,187 hold cells
global route overflow       155 tracks, 534     before and after repair,
                            after repair        all with free raw tracks
setup on global routes      -1,200.9 ps         before repair
setup after global repair   -344.8 ps           route stage
hold after global repair    -112.7 ps           route stage
router markers              2,393               route and finishing stages
setup WNS, extracted        -305.8 ps           TNS -244.2 ns
hold WNS, extracted         -71.7 ps            TNS -10.5 ns
cells                       130,469             cell-count check
utilization                 67.2%               floorplan check
SLVT share                  26.2%               routed netlist
==========================  ==================  ========================

Router markers
--------------

Of the 2,393 markers, 2,232 are end-of-line spacing and shorts between the
ports on the notch's two inner edges and the notch itself, which the router
treats as an obstruction (DRT-9950). No wire can mend them, since the pins
must touch those edges for the transport block that abuts them. The other 161
are among the nets, 139 of them shorts, most on M6 over the macros. The
finishing stage ran the router again for 862 s from the routed wires and did
not lower the count, so it extracts with the faults allowed and the marker
report stands as their record.

Timing
------

Global routing led read and write mux nets of the slices over the macros on
M6, and timing on those routes read -1,201 ps before repair, on an AO221x1
that drove 50.8 fF across slice 2. Repair brought it to -345 ps. On extracted
wires the worst paths run from the result and queue registers into the SRAM
write inputs::

    394.8  clock network delay (propagated)
    398.6  793.4 ^ u_slice_0.result_q[45]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     80.7  874.1 ^ rebuffer21186/Y (BUFx6f_ASAP7_75t_SL)
     76.6  950.7 ^ hold82771/Y (BUFx2_ASAP7_75t_R)
    119.1 1069.8 ^ hold105226/Y (BUFx2_ASAP7_75t_R)
     38.7 1108.5 v rebuffer21188/Y (INVx8_ASAP7_75t_SL)
     81.0 1189.5 v _120561_/Y (AO32x2_ASAP7_75t_SL)
    297.7  964.7   clock network delay (propagated), SRAM clock
   -305.8   slack (VIOLATED)

The register behind its gated result clock is clocked 97 ps after the macro,
drives 17 fF of wire from an x1 flop, and carries two hold buffers that the
macro's hold at FF asked for. Hold misses by 72 ps at FF between the
scheduler's command register and the slice's new queue head register, whose
fan-out reaches the four slices. The next steps are a tree that clocks each
SRAM near its writers (set by measured latency, not by the tree builder's
balance of a 25 fF pin at the macro's corner) and placement that keeps each
mux on its macro's side of the channel.

Not run in this round: a second route with these changes, and any ECO on the
routed database beyond the finishing stage's router pass.
