E2: the ECO's timer against sign-off
====================================

With the reduced patch (233 gates, 42 registers, 20 endpoints) and the placement
fixes of E1, the ECO stages closed at +0.610 ns of setup by their own timer. The
sign-off command, run with ``--only slack,electrical,clocks,frozen,routing,antenna``
on that layout, read much less:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   figures: cells_added=476 cells_removed=44 cells_moved=0 nets_rerouted=891
     setup_slack_func_slow_1p08V_125C_ns=0.121834 hold_slack_func_fast_1p32V_m40C_ns=0.052392

The worst path ran from ``u_cdc_handshake.req_addr[9]`` into
``u_csr.rsp_rdata[4]`` through the new read-data cone, and its last new gate
(``eco1_52``, ``o21ai_1``) drove 131 fF with a 1.96 ns slew. Sign-off extracts the
layout itself and scales the capacitance to maximum RC at the slow corner (x 1.12)
and minimum RC at the fast one (x 0.88). The flow of release 1.0 timed its own
extraction without that spread, which cost little on short wires, but the ECO's
new nets are long, and the same net read 118 fF in the ECO's timer.

The ECO stages now write their extraction as SPEF and read it back for each
corner with the sign-off spread, and setup is repaired to a margin of 0.15 ns.
Repair also sizes and moves the new cells, where before it held them with the old
ones. The final pass is E3.

======================================  ===========  ===========
Figure (sign-off, ``--only``)           release 1.0  E2
======================================  ===========  ===========
cells added                             n/a          476
cells removed                           n/a          44
cells moved                             n/a          0
nets rerouted                           n/a          891
setup slack, func, slow                 +0.912 ns    +0.122 ns
hold slack, func, fast                  +0.051 ns    +0.052 ns
======================================  ===========  ===========

The frozen check failed here only because the exceptions were not yet listed.
Nothing else of the sign-off command was run on this layout.
