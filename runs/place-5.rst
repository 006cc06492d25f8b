Place-5: operand and reciprocal copies, first clock tree and global route
=========================================================================

Commit 720b8e9, 45,534 synthesized cells, same die and floorplan. The run
went on past placement through the new clock-tree and global-route stages.

Placement
---------

The fit's operand selects now read three copies of the operation and its
worst slack rose from -0.55 to -0.72 ns only in name: the path is now the
multiplier's Booth recoding, after the select, which fans out to 36 bits of
each row. The peak's offset product got worse, -1.19 ns, because its start
moved from the reciprocal (now in two copies) to a Booth digit that drives
17 loads through a buffer::

     7    0.92    0.92 ^ u_peak/numerator_digit[9]$_DFF_PN0_/Q
    10    0.57    1.49 ^ u_peak/_3978_/X (sky130_fd_sc_hd__clkbuf_2)
    ...   7.43  u_peak/u_product_tree (five carry-save levels)
    ...  13.34  u_peak/u_product_sum (41-bit sum), -1.19 slack

Clock tree
----------

The SRAM clock pins were taken off the clock before the tree and joined to
the leaf net of the nearest register that captures their read data. At the
slow corner the SRAMs' clock arrivals lie within 0.19 ns of their capture
registers' mean (before, with the tree builder's own macro tree, the SRAMs
were 0.3 to 1.1 ns early)::

    core_clk   3851 sinks  min 4.312  mean 5.827  max 6.139
    apb_pclk     91 sinks  min 0.735  mean 0.755  max 0.767
    u_record_time1/u_macro       clk0 5.964  capture 5.774

Setup repair against the built tree reached -0.829 ns (TNS -2.67), and hold
repair at both corners left +0.029 ns.

Global route
------------

The first global route (on the place-3 database) stopped with 163 overflows
(GRT-0116) at zero horizontal capacity along the SRAM rows' inner edges, all
in the two GCells next to each macro: the stage had extended every macro
blockage by two GCells (set_macro_extension 2). Without it the route has no
overflow (21% of the resources used). With global-route parasitics the worst
slack reads -1.59 ns, 0.76 ns worse than the placement estimate after the
tree, and the product stages lead.

The next change (commit 95d22f1) gives the peak's Booth digits
two copies, one for each half of every row, and places the final pass
timing-driven.
