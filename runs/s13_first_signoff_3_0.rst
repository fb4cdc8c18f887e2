S13: first sign-off run of release 3.0, stopped
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 17f0d87,
with an empty build folder and an empty home folder. The flow rebuilt the layout
of run P11 (setup +0.339 ns, hold +0.031 ns by the flow's timer), and the sign-off
command then failed every check that reads the netlist written from the final
layout:

.. code-block:: text

   PASS  size         2 of 2 items passed, 8 s
   ERROR rtl          0 of 1 items passed, 13 s
           error run: yosys exited with 1: .../layout/final.v:178952: ERROR: Cannot add cell `\adc_clock_leaf_0'
           because a signal with the same name was already created at .../layout/final.v:36598.7-36598.23!
   ERROR structure    0 of 1 items passed, 13 s
   ERROR equiv        0 of 1 items passed, 13 s
   ERROR crossings    0 of 1 items passed, 13 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  grid         7 of 7 items passed, 38 s

The clock tree stage had named each leaf buffer of the ADC pin registers and the
net that it drives alike (``adc_clock_leaf_0``), which the layout database
accepts and a Verilog netlist does not. The run was stopped after these lines,
so no other check of it is recorded. Commit 5032585 names the buffers
``adc_clock_leaf_buffer_N`` and keeps the nets' names, and run S14 followed.
