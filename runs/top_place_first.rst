===============================================
Top: first placement with budget views
===============================================

No placed slice existed yet, so the top was placed with a slice abstract drawn
from the slice's grid database and a Liberty view built from the slice's port
budgets (registered inputs 520 ps outside, registered outputs 420 ps, 160 ps
per feedthrough). The die followed the slice outline of that time: 707.2 x
258.1 um, with vertical channels of 4.32 um, 10.25 um between the rows, and
strips of 8.0 (west), 22.25 (east) and 8.1 um (south).

After repair at SS:

.. code-block:: text

    WNS -423.5 ps   TNS -39.3 ns   816 violating endpoints
    top cells after synthesis 20,251, scan flops 9,105
    east strip 2,541 of 5,696 um2 (45%)

The misses came from the top RTL. ``ses_egress`` fed the eight incoming streams,
which arrive after three slice feedthroughs, straight into the FIFO count and
write-enable logic (514 endpoints, -547 ps at global placement). The slices'
seal maxima went straight into the AHB block's compare, the slices' ingest
credits straight into the router, and the router's pop straight back into the
ingest skid buffer. Each of these is now registered at the receiving unit; the
stream register adds one cycle to each stream's credit loop.

These figures rest on budget views, not on a placed slice, and are estimates.
