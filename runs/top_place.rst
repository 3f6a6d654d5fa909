===============================================
Top: placement with the placed slice's views
===============================================

The top was placed with the views of the placed slice (LEF and an SS Liberty
view written by ``make slice-views`` from the slice of ``slice_place.rst``).
The die follows from the slice outline and the strips: 664.8 x 258.1 um
(2.6:1), slices in two rows of four with row 1 mirrored, vertical channels of
4.32 um, 10.25 um between the rows, strips of 8.0 um (west), 30 um (east) and
8.1 um (south). Cells and macros of every level cover 56.5% of the die
(8 x 11,373 um2 of slice cells and banks plus 5,989 um2 of top cells).

Timing-driven global placement stopped twice in its virtual repair:

.. code-block:: text

    [CRITICAL RSZ-2008] buffering pin input1219/Y: wire step options empty
    [CRITICAL RSZ-2008] buffering pin wire1984/Y: wire step options empty

The first net is the ``tap_tdi`` port buffer's; setting it dont_touch did not
help, and with the port buffers added after placement the pass stopped on a
repair buffer instead. Global placement of the top is therefore
wirelength-driven, and repair follows it. With the budget views of
``top_place_first.rst``, where the timing-driven pass ran, the same RTL had
reached -15.9 ps.

The first run gave:

.. code-block:: text

    worst slack max -65.40
    tns max -1684.76
    Design area 151334 um^2 89% utilization.
    -61.6  core_rst_n_reg -> u_router.credits_q[1][10]_reg
    -3.0   u_egress.select_q[0][15]_reg -> u_egress.out_key_q[2]_reg

Of 39 failing endpoints, 30 were the router's credit counters and returned
credits, at the west edge, reached from the one core reset register through a
chain of 13 ``rebuffer`` cells of about 18 ps each, which repair had strung in
series. The register fed the whole top, from the router at the west edge to the
egress arbiter at the east. The RTL now has a west copy for the ingest unit and
the router and an east copy for the egress unit, and synthesis keeps them apart
(without that, opt_merge folds registers with equal inputs into one).

The second run, on the RTL and flow of commit b0f7a1f, gave:

.. code-block:: text

    worst slack max -44.57
    tns max -350.85
    Design area 151286 um^2 89% utilization.
    -44.6  u_egress.select_q[0][0]_reg -> u_egress.out_run_end_q_reg
    -33.7  core_rst_n_west_reg -> u_ingest.tags_in_high_q[18]_reg

The table below compares the two runs.

==============================  ========  ========  ===================
Run                             WNS (ps)  TNS (ps)  Failing endpoints
==============================  ========  ========  ===================
one core reset register         -65.4     -1,685    39
west and east copies            -44.6     -351      a few, all in the
                                                    egress read mux and
                                                    the ingest counters
==============================  ========  ========  ===================

This is within the 45 ps (5%) target, with no margin. The worst path is the
egress read mux into the run-end count flop, and the next the west reset copy
into the ingest tag counter's high bits. Hold is not timed before the clock
tree. The slice enters as its Liberty view, so paths inside the slices are not
in these figures; the feedthrough budgets are.

The layout picture of this run is ``ses_top_place.png`` (slices dark, egress
orange, ingest and router green).
