First placement of the synthesized netlist
==========================================

Run ``place-01`` placed the full synthesized design (87,072 cells) with global
placement, the slice columns and detailed placement only. Wires were estimated from
the placement, clocks were ideal and nothing repaired timing beyond slew and load.

=================  ==============  ==========  ======
Class              Worst (ps)      TNS (ps)    Ends
=================  ==============  ==========  ======
raw reset          -601            -29,236     1,473
input ports        -220            -24,071     613
output ports       -64             -308        8
SRAM write         -63             -1,318      85
core_clk inside    -311            -99,648     2,231
SRAM read          +93
=================  ==============  ==========  ======

The worst paths fell into four groups:

* Raw resets. ``fabric_rst_n`` reaches ``irq``, ``ahb_hreadyout`` and
  ``ahb_hresp`` through the test-mode mux of its synchronizer, and ``core_rst_n``
  reaches the stream ready and valid outputs and 1,473 register inputs in the
  same way. The mux was mapped to an OA222 whose raw-reset input stays timed
  although ``test_mode`` is held at 0. The bound of 500 ps on the reset, less an
  output delay of 1,000 ps, leaves -500 ps to meet.

  ::

     fabric_rst_n (in)                  4.5
     _096821_/Y (INVx2_ASAP7_75t_SL)   12.2
     _097190_/Y (OA222x2_ASAP7_75t_SL) 56.0
     _114758_/Y (NOR2x1_ASAP7_75t_SL)  71.6
     irq (out)                        101.2   required -500.0   slack -601.2

* Port registers. ``dma_ld_tvalid`` fans out to the 512 load data enables, and
  ``dma_st_tready`` to the 512 store data enables, across wires of tens of microns.
  The synchronized reset gates ``dma_ld_tready``, ``dma_st_tvalid``, ``tx_tvalid``
  and ``rx_tready`` after their registers (-62 ps from ``u_core_reset.sync_q[1]``).
* Logic depth inside the core: ``u_rx.e1_addr_q`` to ``u_rx.duplicates`` (-311 ps),
  ``u_scoreboard.pointer_q`` to ``head_ready_q`` (-295 ps) and the lane adders'
  stage 2 to stage 3 (-243 ps).
* The SRAM write data from the write queue to ``wd_in`` (-63 ps), which crosses
  between the two channels of a slice.

Global routing for the estimate found 9,710 gcell edges over the capacity left
after a 0.25 adjustment, and none over the raw capacity. Utilization was 62.0%
with 101,011 placed cells. The class figures come from the report of the later
flow read on this run's database, without the sign-off reading.
