Port registers beside their pins
================================

The stream and bus registers that face a port are found by name and fenced into a
strip along the core edge beside that port's pin window (``flow/ports.tcl``).

=======  =========  ====================================================  ============
Strip    Registers  Names                                                 Size (um)
=======  =========  ====================================================  ============
rx       1,107      ``u_rx`` main and skid data, user and valid, ready,   54.0 x 21.4
                    receive limit
tx       551        ``u_tx`` port data, user, destination and valid       52.8 x 10.9
load     526        ``u_dma`` load data, valid, ready, error and count    29.6 x 18.5
store    514        ``u_dma`` store port data, valid and last             29.6 x 18.1
ahb      35         ``u_regs`` read data, ready, response and interrupt   8.9 x 4.1
=======  =========  ====================================================  ============

The trial ``place-04`` let each strip overhang its pins by 2 um, so the load and
store strips overlapped by 4 um. ``place-05`` runs each strip exactly along its pins.

=================  ==================  ==================  ==================
Figure             place-03            place-04            place-05
=================  ==================  ==================  ==================
WNS (ps)           -637                -646                -642
TNS (ps)           -241,822            -432,498            -226,600
input ports        -210 (369 ends)     -287 (8 ends)       -108 (4 ends)
output ports       -3 (1 end)          met                 met
SRAM write         -25                 -82                 -50
core_clk inside    -265 (-124,078)     -478 (-319,210)     -368 (-165,099)
raw edges          0                   112                 92
=================  ==================  ==================  ==================

The port paths now meet but for four input ends. What remains there is logic depth,
not distance. ``dma_ld_tvalid`` reaches ``u_dma.load_ready_q`` through about twelve
gates (NAND2, OR2, AO21, AO32, three OA211, OA332, OA21), so the next ready depends
on the valid of the same cycle. In the RTL the ready should be computed from
registered state alone.

Inside the core, slack got worse. The rx strip is 21.4 um deep, wider than the
16.2 um strip left between the early buffer and the notch, so it runs over the
edge of ``u_mem_lo`` and crowds the notch corner, where global routing leaves
gcell edges short of raw tracks (161% near (187.0, 173.3)). The scoreboard and the
early buffer's read index, which sit between the receive strip and the slices,
lost most (``u_scoreboard.head_ready_q`` -295 to -434 ps).

Run ``place-06`` is ``make place`` at the commit of these scripts, on a netlist
synthesized again after a reset synchronizer change in the RTL. Its raw-reset
class is unchanged (-646 ps), so that change had not removed the timed path from
the raw reset. It has 103,485 placed cells by the cell-count check (the placement
summary counts 103,027) at 62.5% utilization, and ``make checks`` passes.

Not done: the strip depth was not fitted to the 16.2 um strip, and no run compared
seeds. The SRAM write class and the scoreboard paths were not studied after the
strips.
