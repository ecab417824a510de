r33: static IR drop fed where the chip feeds the block
=======================================================

Until run r32 sign-off's IR check fed every supply over the whole length of the level's own supply pins, so a
TopMetal2 strap of the top was its own source and showed no drop along itself. The chip's core ring reaches the
straps only at the block's west and east edges. Run r33 repeats the IR check on run r32's databases with sources
at those points, in all four configurations, each in its own folder.

Feed points
-----------

``scripts/power_sources.py`` (commit ``a4fa65c``) reads the routed top. It writes one source at each end of every
TopMetal2 strap for the top, and for the partition the centre of each TopVia2 array that lands on a partition's
TopMetal1 supply pin, in the partition's own coordinates. The four copies gave the same 176 points per supply. The
ECO's top gives the same files, so the kit-update configurations include them unchanged.

.. code-block:: text

   power_sources: VDD 19 straps, 38 feed points on the top
   power_sources: VSS 21 straps, 42 feed points on the top
   power_sources: u_corr0 VDD 176, VSS 176 TopVia2 arrays
   ...
   power_sources: u_corr3 VDD 176, VSS 176 TopVia2 arrays

The 21 VSS straps include one of 2 um along the south edge (y 5.0 to 7.0 um), which the grid generator draws there.
It also runs from the core's west edge to its east edge and gets its two feed points.

The run was ``signoff run signoff/NAME.toml --only ir -j 3 --out DIR`` for each configuration on run r32's build,
and ``make ir-report`` on its folders. Sign-off's own note shows the sources in use:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 147 s
           note: static, with ideal supplies: VDD at the 38 points of power.sources; VSS at the 42 points of power.sources

Drop
----

.. list-table:: Worst drop of each rail, against the same databases fed over every pin shape (run r32)
   :header-rows: 1

   * - configuration
     - rail
     - fed over the pins, r32
     - fed at the chip's points, r33
     - worst point, r33
   * - stsv_top
     - VDD
     - 0.315 % (3.78 mV)
     - 1.106 % (13.27 mV)
     - filler at (1,361.3, 1,383.5) um, the top's strip
   * - stsv_top
     - VSS
     - 0.313 %
     - 1.056 % (12.67 mV)
     - clock buffer at (1,547.8, 1,357.4) um
   * - stsv_corr
     - VDD
     - 0.155 %
     - 0.157 % (1.89 mV)
     - clock delay buffer at (314.2, 853.8) um
   * - stsv_corr
     - VSS
     - 0.132 %
     - 0.134 % (1.61 mV)
     - filler at (307.2, 850.5) um
   * - stsv_top_eco
     - VDD
     - 0.393 %
     - 1.128 % (13.54 mV)
     - as stsv_top
   * - stsv_top_eco
     - VSS
     - 0.405 %
     - 1.062 % (12.75 mV)
     - as stsv_top
   * - stsv_corr_eco
     - VDD
     - 0.165 %
     - 0.165 % (1.98 mV)
     - hold buffer at (241.0, 884.8) um
   * - stsv_corr_eco
     - VSS
     - 0.123 %
     - 0.125 % (1.49 mV)
     - filler at (274.8, 850.5) um

Every level stays within its 1.5 % share. A rail loses at most 1.106 + 0.157 = 1.26 % of the 3 % in the closed
design and 1.128 + 0.165 = 1.29 % after the kit ECO. The integration notes had estimated 1.20 % along a strap and
1.52 % for the top in all. The drop along the straps came out close to that estimate:

.. code-block:: text

   VDD TopMetal2 straps drop 9.69 to 12.61 mV from their ends, worst at y 584.38 um, x 1741 um (19 straps)
   VSS TopMetal2 straps drop 6.82 to 12.34 mV from their ends, worst at y 622.18 um, x 1463 um (21 straps)

The strap drops are alike (the 6.82 mV is the 2 um edge strap, which carries little), although the current that
enters a strap runs from 2.7 mA to 11.0 mA at one end. The TopMetal1 stripes join the straps every 70 um, so the
straps share the load as one sheet fed along two edges. The estimate's 1.52 % added the pin-fed figure, whose
worst point lay at the block's south-west corner, to the worst strap. In the analysis the worst cell sits 1.5 mV
below its strap. The partition's figures hardly move: its own stripes were fed over their full height before, and
now every 75.6 um along them.

Current density
---------------

``make ir-report`` reads sign-off's ``ir/NET.current.csv`` with the widths and cut counts of the database, and the
technology LEF's ``DCCURRENTDENSITY`` (a cut layer's value taken per um2 of cut, the stricter reading).

.. list-table:: Worst current density, run r33
   :header-rows: 1

   * - configuration
     - where
     - current
     - density
     - LEF limit
   * - stsv_top
     - TopMetal2, VSS strap's west end at y 622.18 um (its feed point)
     - 13.24 mA
     - 3.31 mA/um
     - 16 mA/um (21 %)
   * - stsv_top
     - TopVia2, VSS array at (21.8, 618.5) um, 2 cuts
     - 5.09 mA
     - 2.54 mA a cut, 3.14 mA/um2
     - 10 mA/um2 (31 %)
   * - stsv_top
     - TopMetal1, VDD stripe at x 3,338.4 um
     - 6.83 mA
     - 3.10 mA/um
     - 15 mA/um (21 %)
   * - stsv_top_eco
     - the same places
     - 13.54, 5.20 and 6.98 mA
     - 3.39 mA/um, 3.21 mA/um2, 3.17 mA/um
     - 21 %, 32 %, 21 %
   * - stsv_corr
     - TopMetal1, VSS stripe at x 467.7 um; largest feed point 0.59 mA
     - 0.39 mA
     - 0.18 mA/um
     - 15 mA/um (1.2 %)

The feed points deliver 184.1 mA of the 184.2 mA that the top draws on each rail (221.0 mW at 1.2 V), and
37.3 mA of the partition's 37.3 mA, which shows that every source took part. The current at each feed point of the
top is tabled in the integration notes.

Own checks, seen failing
------------------------

- ``scripts/power_sources.py`` on the partition's database: ``no TopMetal2 strap on VDD``, exit 1. On a copy of the
  top with one VDD strap cut 500 um short: ``VDD strap at y 1413.98 to 1417.98 um runs from x 7.68 to 2846.56 um,
  not from the core's west edge (7.68) to its east edge (3346.56)``, exit 1.
- ``make check-power-sources`` with one coordinate of the committed top file changed by 0.01 um: the diff and
  ``check-power-sources: signoff/stsv_top.sources.toml differs from the layout's feed points``, Error 1.
- ``make ir-report`` on run r32's own sign-off folders, whose analysis fed the pin shapes:
  ``MISS VSS feed points account for 0.0 mA, not the 184.2 mA that the level draws``, ``IR-REPORT FAIL``.

Not done and not checked
------------------------

No level missed its share, so the grid was not changed. The power is sign-off's default, the typical corner, and the
SRAMs' part of it rests on their typical Liberty view (0.065 mW each), so the drops are typical-corner estimates.
Dynamic drop, and the drop at the slow corner's power, were not analysed. The ring's own drop from the chip's
supply to the strap ends belongs to the chip and is not counted here.
