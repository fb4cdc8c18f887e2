S1: first whole sign-off run
============================

The whole sign-off command ran on the frozen design (commit 8cc3375: peak-table
depth 3, outline derived from the frozen netlist, final layout of run R4). It
took 29 minutes, most of it in DRC (1,652 s) and the register comparison with
the RTL (1,724 s).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1652 s
   PASS  lvs          11 of 11 items passed, 618 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  ir           2 of 2 items passed, 508 s
   OPEN  mutants      1 of 2 items passed, 529 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   FAIL  rtl          3 of 6 items passed, 1724 s
           note: 2473 registers of the RTL have no partner: u_chan_polyphase.line_q[177], ...
           note: 2450 registers of the final netlist have no partner: u_chan_dft8.first_i[0][0], ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wetland_demux (not signed off): 27 passed; failed: rtl, record; open: mutants

Every layout, deck, timing and power check passed. Three items did not:

- rtl: synthesis named the bits of unpacked arrays by element
  (``first_i[0][0]``), while the command's RTL reader numbers them over the whole
  array (``first_i[20]``). Registers of the two designs then had no partner, and
  every output behind them was left unproved. The equivalence checker had proved
  the same netlist equal to the RTL, so this was a naming fault. Synthesis now
  names array bits the reader's way.
- mutants: 25 of 30 caught over all modules, against 26 needed; 14 of 20 in
  control logic, which meets its bar. The survivors go to the bench.
- record: no row in ``runs/signoff.csv`` yet. The next whole run records one.

==============================  =============
Figure (sign-off)               S1
==============================  =============
setup slack, func, slow         +0.897 ns
hold slack, func, fast          +0.084 ns
setup slack, shift, slow        +5.097 ns
clock latency, skew             1.545 ns, 0.198 ns
port skew                       0.064 ns
power (workload, typical)       50.04 mW
static IR drop                  0.113% (1.35 mV)
placed cells, cell area         54,898, 839,327 um2
utilisation (bounding box)      43.6%
DRC, router violations          0, 0
lines, branches covered         97.5%, 94.1%
bench frame cycles              511.53
==============================  =============

The drop is small because the command feeds each supply at the block's own
TopMetal1 pins with ideal sources, as a block is judged. The chip grid adds its
own share. Utilization is over the die's bounding box, which counts the notch;
over the L it is 52.2% at the floorplan.
