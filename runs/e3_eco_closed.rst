E3: ECO stages closed
=====================

With the extraction timed at the sign-off spread (E2), the final ECO pass placed,
routed and repaired release 1.1 in about 2 minutes from release 1.0's routed
database. The ECO's own timer read +0.263 ns of setup where sign-off read
+0.235 ns. The sign-off command was then run on this layout in three parts, each
with ``--only`` and its own ``--out``: the timing, electrical, clock, frozen,
routing and antenna checks on commit 554a0a1; the logic, timing, layout and deck
groups (DRC with the kit's extra rules, LVS, equivalence with release 1.1's
synthesis, the RTL match, crossings, structure, frozen) on the same layout; and
the function checks, power and drop on commit 60ed33f, which added the bench and
cases to the patch without changing the layout. Every check passed except power
and drop in the second part, whose workload still ran release 1.0's bench on
release 1.1's netlist (``STATUS reads 00000010, reserved bits set``). The third
part passed both.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  rtl          7 of 7 items passed, 495 s
   PASS  lvs          11 of 11 items passed, 503 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 628 s
   PASS  gatesim      24 of 24 items passed, 740 s
   figures: cells_added=358 cells_removed=44 cells_resized=0 cells_moved=0 nets_rerouted=741
     setup_slack_ns=0.23499 hold_slack_ns=0.05229

The 358 added cells are the patch's 233 gates and 42 flip-flops, 7 clock leaf
buffers, 6 scan-enable and 6 reset buffers, 56 buffers beside the drivers of long
new nets and 8 repair buffers. The 44 removed cells are the gates that the new
cones left without a load. Fill is moved aside under new cells and does not count.
The worst setup paths are the new read-data cones from the crossing's held address
(``u_cdc_handshake.req_addr``) into ``u_csr.rsp_rdata``, about 1 mm long because
the register block lies south of bank 3 and the crossing west of it.

=======================================  ===========  ===========
Figure (sign-off)                        release 1.0  E3
=======================================  ===========  ===========
cells added, removed, moved              n/a          358, 44, 0
nets rerouted                            n/a          741
setup slack, func, slow                  +0.912 ns    +0.235 ns
hold slack, func, fast                   +0.051 ns    +0.052 ns
clock skew                               0.263 ns     0.260 ns
cell area                                841,303 um2  846,866 um2
power (workload, typical)                50.51 mW     50.65 mW
static drop, VDD                         0.084%       0.085%
mutants, all and control                 86.7%, 80%   86.7%, 85%
=======================================  ===========  ===========

These parts together cover every check, but they are not one whole run. The
whole runs are S6 and S7.
