First synthesis at full size
============================

The first synthesis of ``bulbul_atw`` with ``LANES`` = 2 and all ten macros ran through
``make synth`` (Yosys, LVT RVT SLVT, no adder map, ``-noabc``), commit of the first
complete RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 131,112
   * - flops
     - 21,443 (DFFHQNx1, before the scan swap)
   * - standard-cell area
     - 29,760 um2
   * - SLVT cells
     - 16,006 (12.2%)

Lines from ``synth_stat.txt``::

   131112 2.98E+04 cells
    21443 6.25E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\bulbul_atw': 29760.205600

The planned size was about 50,000 cells. Unit synthesis before integration showed where
the rest goes: the two source windows (about 16,800 cells each, of which 3,900 flops hold
the 512 slot states of an eye), the two filters (about 12,700 cells each for twelve exact
multipliers), the fill buffers (3,400 each), the grid unit with the divider (13,700),
the interpolators and tile setups (about 6,900 a lane) and the output buffer (2,700).

``LANES`` = 1 would remove one filter, interpolator and tile setup, about 20,000 cells,
and still leave the block near 110,000 cells, while its peak rate would miss the 90 Hz
load. So ``LANES`` stays 2, and the specification's planned size is corrected to about
130,000 cells. The locked configuration allows 1.5 times 100,000 synthesized cells, so
the size check has about 15% of margin.
