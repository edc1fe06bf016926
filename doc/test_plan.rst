.. ============================================================================
.. test_plan.rst : cluster bench runs and vector format
.. ============================================================================

==========================
Cluster Bench Test Plan
==========================

1. Bench
========

The cluster bench (``tb/emu_cluster_tb.sv``) drives ``emu_cluster`` from
vector files that the reference model writes, and compares the outputs in
every cycle. Each run is selected by ``+test=NAME`` and reads
``tests/cases/NAME.vec`` and ``tests/cases/NAME.par``. A watchdog ends any
run that passes the cycle count in its parameter file.

2. Vector format
================

A vector file is read by ``$readmemh``. Each line is one 256-bit word,
written as 64 hexadecimal digits, and describes one clock cycle. Line 0 is
the first cycle of the simulation. The inputs of line ``k`` are applied
after the rising edge that starts cycle ``k`` (the bench applies them at
the falling edge), and the outputs are compared just before the rising
edge that ends cycle ``k``. The fields of a line are listed below.

========  ==================  =================================================
Bits      Field               Meaning
========  ==================  =================================================
0         ``rst_n``           input
1         ``ahb_hsel``        input
19:2      ``ahb_haddr``       input
21:20     ``ahb_htrans``      input
22        ``ahb_hwrite``      input
25:23     ``ahb_hsize``       input
26        ``ahb_hready``      input
27        reserved            0
59:28     ``ahb_hwdata``      input
91:60     ``link_in``         input
92        hreadyout           expected ``ahb_hreadyout``
93        hresp               expected ``ahb_hresp``
94        check response      1 to compare ``ahb_hreadyout`` and ``ahb_hresp``
95        check read data     1 to compare ``ahb_hrdata``
127:96    hrdata              expected ``ahb_hrdata``
159:128   link_out            expected ``link_out``
191:160   link mask           1 in bit ``i`` to compare ``link_out[i]``
199:192   tag                 marks a cycle for the bench's figures
255:200   reserved            0
========  ==================  =================================================

``scan_en`` and ``scan_in`` are held at 0 by the bench.

Tags mark the data phases of reads whose data the bench keeps. The tags
are listed below.

===  ==========================================
Tag  Read data kept
===  ==========================================
1    TIMEBASE at the start of the window
2    CYCLE_COUNT at the start of the window
3    TIMEBASE at the end of the window
4    CYCLE_COUNT at the end of the window
===  ==========================================

3. Parameter file
=================

The parameter file holds 32-bit words, one per line, in hexadecimal. The
words are listed below.

====  ============================================================
Word  Meaning
====  ============================================================
0     number of vector lines
1     watchdog limit in cycles
2     LUT units used per step, least over the tiles (workload only)
3     schedule length N (workload only)
====  ============================================================

When all four tags were seen and every comparison passed, the bench
prints ``FIGURE cycles_per_emulated_cycle`` as the TIMEBASE difference
over the CYCLE_COUNT difference, and ``FIGURE lut_evals_per_tile_cycle``
as word 2 times N times the CYCLE_COUNT difference over the TIMEBASE
difference.
