Whole sign-off run on the release layout (release_eco)
======================================================

``make signoff`` at 6a5085a kept every flow stage of the release run (``route-3.rst``),
ran the threshold-voltage ECO into ``release_eco`` and then the whole sign-off on that
layout, in modes func and shift at SS, TT and FF, on 14 cores::

   signoff run signoff/bulbul_atw.toml -D variant=release_eco -j 14 --out build/signoff/full

It began from an empty build folder on a new machine: the flow stages were run by
``make flow-finish`` at 7151f4d and kept by their stamps, since no flow stage input
changed up to 6a5085a. A first sign-off run on the layout of the first ECO (f07ef96)
found 506 opens and 506 nets without parasitics, the wires that the resizer's swaps
had destroyed, and was stopped after 20 minutes; its figures are not used.

The run took 63 minutes, the rtl check (3,738 s) the longest, and ended::

   SIGNOFF FAIL bulbul_atw (not signed off): 20 passed; failed: drc, lvs, record; open: rtl, routing, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

drc and lvs failed only on pending rows under which nothing failed any more (the rows
of r10's shorts and rule breaks), and record because setup and hold lay far from
r10's figures in ``signoff.csv`` (-37.9 against -211.2 ps, -8.4 against -45.7 ps).
The pending rows were rewritten from this run (6fbe6eb). The open checks are those
with pending rows: rtl (the same 2,094 registers and 4 macro inputs as on r10,
``rtl-1.rst``), routing, slack, clocks and electrical.

Checks that passed: size, placement, structure, bench, design, equiv (with scan_en and
scan_mode at 0), crossings, coverage, mutants (survivors 14, 91 and 108 as before),
grid, parasitics, corners, gatesim (24 runs), power, macros, ir, exceptions,
constrained, sdc and goals (2,000 pixels per 1,000 cycles on a window hit). N/A: lock
(the run's checkout had no locked copies beside it to compare with), rebuilt, frozen,
antenna (the kit has none), levels (no hardened block) and faults (none listed).

Against r10 (``signoff-1.rst``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - release_eco
   * - router violations (routing check)
     - 9,579
     - 1 (M4 spacing at the lane 0 vertex store macro)
   * - drc beyond the stock blocks' rules
     - 11 rules on 131 windows
     - none (131 windows; 68,296 markers in 17 rules that stock blocks break too)
   * - lvs
     - 571 shorts
     - clean (opens, shorts, devices traced to the cells' pins)
   * - setup at SS
     - -211.2 ps, 2,072 endpoints
     - -37.9 ps, 14 endpoints, TNS -0.158 ns
   * - hold
     - -45.7 ps at FF, -35.8 at TT, -23.7 at SS
     - -8.4 ps at FF (81 endpoints); TT and SS pass
   * - clock-pin slew at TT (60 ps)
     - 175 ps, 660 pins
     - 148 ps, 470 pins
   * - pins over the 320 ps slew limit at SS
     - 2,362
     - 457 (15 at TT, 9 at FF)
   * - outputs over 23.04 fF
     - 4
     - 1
   * - static IR drop (ir)
     - 1.85%
     - 1.72% on VDD, 1.77% on VSS

The worst setup path (``timing/func/SS/setup.rpt``) runs from lane 1's interp
``request[56]`` through a hold buffer and three BUFx16f wire buffers, each driving
25 to 33 loads of about 40 fF, into lane 1's window ``hit`` register::

        1    0.7637    0.0160    0.0531    0.5714 ^ g_lane[1].u_interp.request[56]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        2    3.1447    0.0288    0.0362    0.6076 ^ hold7158/Y (BUFx2_ASAP7_75t_R)
       25   38.1922    0.0489    0.0364    0.6440 ^ wire3016/Y (BUFx16f_ASAP7_75t_R)
       27   40.5964    0.0527    0.1002    0.7442 ^ wire3015/Y (BUFx16f_ASAP7_75t_R)
       33   39.2693    0.0494    0.1129    0.8571 ^ wire3014/Y (BUFx16f_ASAP7_75t_R)
        1    0.6293    0.0214    0.1213    0.9783 ^ _224005_/Y (OA222x2_ASAP7_75t_R)
        1    0.6892    0.0194    0.0384    1.0167 ^ _224008_/Y (AND3x1_ASAP7_75t_R)
        1    1.1775    0.0229    0.0437    1.0604 ^ _224009_/Y (OA211x2_ASAP7_75t_R)
        1   15.1722    0.1665    0.0768    1.1372 ^ _224010_/Y (OR3x1_ASAP7_75t_SL)
        1    3.6524    0.0511    0.0792    1.2164 ^ _224035_/Y (AND4x1_ASAP7_75t_SL)
        1    2.4823    0.0416    0.0465    1.2629 ^ _224036_/Y (AND5x1_ASAP7_75t_SL)
        1    2.4924    0.0395    0.0417    1.3046 ^ _224220_/Y (AND4x1_ASAP7_75t_SL)
        1    1.3732    0.0254    0.0228    1.3273 ^ _224584_/Y (AO21x1_ASAP7_75t_SL)
        1    0.9134    0.0554    0.0120    1.3394 v _224585_/Y (NOR2x1_ASAP7_75t_SL)
        1    5.1329    0.1188    0.0463    1.3856 ^ _224586_/Y (AOI211x1_ASAP7_75t_SL)
      ...
                                          -0.0379   slack (VIOLATED)

The worst hold path at FF (``timing/func/FF/hold.rpt``) runs from lane 1's filter
into the output buffer's slot 15, whose slot gate the tree reaches through seven more
delay buffers than the launching flop, about 96 ps later::

                       0.0061    0.0003    0.2599 ^ g_lane[1].u_filter.pixel[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    5.1884    0.0365    0.0396    0.2996 ^ g_lane[1].u_filter.pixel[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       17   11.9440    0.0693    0.0386    0.3382 v _128019_/Y (INVx1_ASAP7_75t_R)
                       0.0693    0.0008    0.3390 v u_output.g_slot[15].stored[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      ...
                       0.0109    0.0018    0.3555 ^ u_output.g_slot[15].stored[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                          -0.0084   slack (VIOLATED)

The clock-slew misses lie on leaf clock nets of lane 1's fill buffer that the router
detoured: ``clknet_4_11_0_g_lane[1].u_fill_buffer.g_entry[4].clk_entry``, a BUFx12f
net of 16 sinks within 10.4 x 1.9 um, has 136 um of wire (46.6 on M3, 43.6 on M5).

The project's own checks
------------------------

``make signoff`` runs the project's checks after the sign-off. They ran instead beside
the sign-off on one core, on the same layout and with the same scripts (main at
033043a), and the ones in ``make signoff`` were stopped::

   make CHECK VARIANT=release_eco WORK=<release build>/flow CPUS=14 THREADS=1 SIM_THREADS=1

* ``design-figures``: pass; utilization 58.3% of 60,529 um2 (cells 22,388, taps 241,
  macros 12,640 um2, fill left out), SLVT 7.2% (10,136 of 141,375 cells), 99.3% of
  flops behind a clock gate (25,021 of 25,193).
* ``check-routed``: pass in both modes (layers, pin sides, macro orientation, chains).
* ``skew``: fails, clk 128.7 ps at SS (452.2 to 580.9 ps over 24,220 sinks), 96.5 at
  TT, 96.0 at FF, the same in both modes; pclk 37.3 ps at SS.
* ``reset-xcheck``: pass, 2,542 checks over 400 cycles after reset.
* ``pixel-path``: pass, 16 cycles on a window hit against 18.
* ``scan-flush``: pass; chains of 8,067, 8,067, 8,066 and 977 flops.
* ``power`` (TT, extracted, each bench run's activity, macros at the fixed 27 mW):
  standard cells 45.02 mW at full load, 23.36 mW at the 90 Hz load (51.9%), 1.84 mW
  idle (4.1%); pass.
