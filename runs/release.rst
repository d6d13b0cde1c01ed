Release runs
============

Release 1.5
-----------

Release 1.5 is release 1.4's layout with ECO 2 made in metal alone (ECO 2 in
metal alone on release 1.4). The layout comes from one ``make signoff
THREADS=8`` in a clean checkout of commit 4ac21ec with an empty build folder.
The sign-off command was then run once with the release bars on the release
1.5 configuration, on that build, from a checkout of commit f57b4ec, which
holds its record rows, beside the views of the same commit::

    signoff run signoff/mce_eco2.toml --release -j 4 -D build=build --out build/signoff/release_mce_eco2

With ``--release`` nothing may be open, so the die area goal listed in
signoff/pending fails instead of standing open. The verdict lines, in the
order the checks finished::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  grid         7 of 7 items passed, 232 s
    PASS  frozen       6 of 6 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  lvs          7 of 7 items passed, 362 s
    PASS  macros       15 of 15 items passed, 939 s
    PASS  coverage     3 of 3 items passed, 940 s
    PASS  electrical   13 of 13 items passed, 951 s
    PASS  parasitics   3 of 3 items passed, 952 s
    PASS  bench        16 of 16 items passed, 952 s
    PASS  slack        36 of 36 items passed, 955 s
    PASS  corners      11 of 11 items passed, 955 s
    PASS  crossings    7 of 7 items passed, 970 s
    PASS  power        4 of 4 items passed, 1303 s
    PASS  constrained  19 of 19 items passed, 1334 s
    PASS  exceptions   3 of 3 items passed, 1334 s
    PASS  clocks       16 of 16 items passed, 1334 s
    PASS  sdc          23 of 23 items passed, 1334 s
    PASS  routing      6 of 6 items passed, 1420 s
    PASS  ir           2 of 2 items passed, 1773 s
    PASS  gatesim      24 of 24 items passed, 2272 s
    PASS  rtl          7 of 7 items passed, 2544 s
    PASS  drc          3 of 3 items passed, 2837 s
    PASS  mutants      2 of 2 items passed, 2905 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        6 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL mce-eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The failing item::

    fail die_area_um2: 46200 (at most 38700) [open: 46,200.4 um2 against 38,700: release 1.5 keeps release 1.2's outline, which must hold one upright frame memory length (core 250.290 x 166.860 um); the 53% outline would be 38,323.2 u

The record check passed all 16 figures against runs/signoff.csv, which the
--record run of the ECO 2 dev layout wrote, so the clean build reproduces
them. The frozen checks passed against release 1.4, and the goals of the
metal-only change (cells added, removed, resized and moved 0, nets rerouted
58 of at most 175) were met. Release 1.5 is therefore not signed off, and
its one miss is the die area goal (46,200 against 38,700 um2).

Release 1.4
-----------

Release 1.4 is release 1.3's layout with spare cells (Spare cells on release
1.3). The layout comes from ``make signoff THREADS=8`` in a clean checkout
of commit 6e7ea00 with an empty build folder, whose sign-off step was
stopped for configuration and check fixes that change no layout input (that
record gives the sequence). The sign-off command was then run once with the
release bars on the release 1.4 configuration, on that build, from a
checkout of commit ae84119, which holds its record, beside ``make signoff``
of the same commit::

    signoff run signoff/mce_spares.toml --release -j 6 -D build=build --out build/signoff/release_mce_spares

With ``--release`` nothing may be open, so the two goals listed in
signoff/pending, the die area and the sign-off command's count of added
cells, fail instead of standing open. The verdict lines, in the order the
checks finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  grid         7 of 7 items passed, 232 s
    PASS  frozen       7 of 7 items passed, 238 s
    PASS  bench        16 of 16 items passed, 278 s
    PASS  crossings    7 of 7 items passed, 303 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   13 of 13 items passed, 341 s
    PASS  slack        36 of 36 items passed, 351 s
    PASS  corners      11 of 11 items passed, 352 s
    PASS  coverage     3 of 3 items passed, 400 s
    PASS  lvs          7 of 7 items passed, 420 s
    PASS  exceptions   3 of 3 items passed, 648 s
    PASS  constrained  19 of 19 items passed, 649 s
    PASS  clocks       16 of 16 items passed, 649 s
    PASS  sdc          23 of 23 items passed, 649 s
    PASS  power        4 of 4 items passed, 956 s
    PASS  macros       15 of 15 items passed, 1035 s
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  routing      6 of 6 items passed, 1340 s
    PASS  gatesim      24 of 24 items passed, 1528 s
    PASS  rtl          7 of 7 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 1842 s
    PASS  mutants      2 of 2 items passed, 1907 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        6 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL mce-spares (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The failing items, shortened::

    fail die_area_um2: 46200 (at most 38700) [open: 46,200.4 um2 against 38,700: release 1.4 keeps release 1.2's outline, which must hold one upright frame memory length (core 250.290 x 166.860 um); the 5
    fail cells_added/min: 1820 (at least 2100) [open: tool: the sign-off command reads 1,820 cells added where the spares stage added 2,100. The 280 left out are the spare TIEHIx1 and TIELOx1 cells, whose

The record check passed all 16 figures against runs/signoff.csv. Release
1.4 is therefore not signed off. Its one miss of the design is the die area
goal (46,200 against 38,700 um2). The other failing goal is the command's
count of added cells, 1,820 where the stage placed 2,100, since it leaves out
the 280 spare ties whose only pin is an open output; ``make check-spares``
finds all 2,100.

Release 1.3
-----------

Release 1.3 is release 1.2's layout with ECO 1 (ECO 1 on release 1.2). Both
layouts come from one ``make signoff THREADS=8`` in a clean checkout of
commit 16b4fdd with an empty build folder (129 minutes). The sign-off
command was then run once with the release bars on each configuration, on
that build, from a checkout of commit a8265f5, which holds the record of
both (runs/signoff.csv), at the same time with four threads each::

    signoff run signoff/mce_eco1.toml --release -D build=build -j 4 --out build/signoff/release_mce_eco1
    signoff run signoff/mce.toml --release -D build=build -j 4 --out build/signoff/release_mce

With ``--release`` nothing may be open, so the die area goal, whose miss is
listed in signoff/pending for both configurations, fails instead of
standing open. The ECO configuration's verdict lines, in the order the
checks finished::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  frozen       7 of 7 items passed, 190 s
    PASS  crossings    7 of 7 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  grid         7 of 7 items passed, 242 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  electrical   13 of 13 items passed, 417 s
    PASS  parasitics   3 of 3 items passed, 417 s
    PASS  slack        36 of 36 items passed, 420 s
    PASS  corners      11 of 11 items passed, 420 s
    PASS  bench        16 of 16 items passed, 556 s
    PASS  clocks       16 of 16 items passed, 708 s
    PASS  constrained  19 of 19 items passed, 708 s
    PASS  exceptions   3 of 3 items passed, 708 s
    PASS  sdc          23 of 23 items passed, 708 s
    PASS  macros       15 of 15 items passed, 787 s
    PASS  coverage     3 of 3 items passed, 808 s
    PASS  power        4 of 4 items passed, 1125 s
    PASS  routing      6 of 6 items passed, 1194 s
    PASS  ir           2 of 2 items passed, 1470 s
    PASS  gatesim      24 of 24 items passed, 1772 s
    PASS  rtl          7 of 7 items passed, 2006 s
    PASS  drc          3 of 3 items passed, 2367 s
    PASS  mutants      2 of 2 items passed, 2380 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        6 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL mce-eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Its failing item, shortened to its first 200 characters::

            fail die_area_um2: 46200 (at most 38700) [open: 46,200.4 um2 against 38,700: ECO 1 keeps release 1.2's outline, which must hold one upright frame memory length (core 250.290 x 166.860 um); the 53% outli

The ECO's own targets passed (cells_added 81 of at most 81, cells_removed,
cells_resized and cells_moved 0, nets_rerouted 814 of at most 1,000), and
the record check passed all 16 figures. Release 1.2's configuration on the
rebuilt frozen layout gave::

    FAIL  goals        1 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL mce (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

            fail die_area_um2: 46200 (at most 38700) [open: 46,200.4 um2 against 38,700: the core must hold one upright frame memory length (core 250.290 x 166.860 um); the 53% outline would be 38,323.2 um2 and can

with the other 27 checks passing. Release 1.3 is therefore not signed off,
for one reason: the die area goal (46,200 against 38,700 um2), which the
frame memories of the specification set. The README gives the cause.

Release 1.2
-----------

The sign-off command was run once with the release bars, on the final layout
of the clean run of commit acf15a2 (``make signoff`` from an empty build
folder in a clean checkout), after the recorded run (runs/signoff.csv), from
a checkout of commit 4f8063e, which holds that record::

    signoff run signoff/mce.toml --release --out build/signoff/release -j 8

With ``--release`` nothing may be open, so the die area goal, whose miss is
listed in signoff/pending, fails here instead of standing open. Its verdict
lines, in the order the checks finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  parasitics   3 of 3 items passed, 163 s
    PASS  electrical   13 of 13 items passed, 164 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  corners      11 of 11 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 217 s
    PASS  crossings    7 of 7 items passed, 283 s
    PASS  coverage     3 of 3 items passed, 318 s
    PASS  bench        16 of 16 items passed, 319 s
    PASS  macros       15 of 15 items passed, 406 s
    PASS  clocks       16 of 16 items passed, 409 s
    PASS  constrained  19 of 19 items passed, 409 s
    PASS  exceptions   3 of 3 items passed, 409 s
    PASS  sdc          23 of 23 items passed, 409 s
    PASS  routing      6 of 6 items passed, 715 s
    PASS  power        4 of 4 items passed, 759 s
    PASS  ir           2 of 2 items passed, 1018 s
    PASS  gatesim      24 of 24 items passed, 1064 s
    PASS  drc          3 of 3 items passed, 1248 s
    PASS  rtl          7 of 7 items passed, 1287 s
    PASS  mutants      2 of 2 items passed, 1298 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL mce (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The failing item, shortened to its first 200 characters::

            fail die_area_um2: 46200 (at most 38700) [open: 46,200.4 um2 against 38,700: the core must hold one upright frame memory length (core 250.290 x 166.860 um); the 53% outline would be 38,323.2 um2 and c

Every check but the goals passed, and the record check passed all 16
figures against runs/signoff.csv. Release 1.2 is therefore not signed off,
for one reason: the die area goal (46,200 against 38,700 um2), which the
frame memories of the specification set. The README gives the cause.

The ``make signoff`` run that built this layout gave ``SIGNOFF FAIL mce (not
signed off): 27 passed; failed: record; open: goals``, because the record
then still held release 1.1's figures, and its excepted endpoints (1,430)
were more than 2% away from this layout's 1,408::

    fail excepted_endpoints: 1408, recorded as 1430 (within 0.02)

``signoff run signoff/mce.toml --record`` on the same layout then gave
``SIGNOFF OPEN mce (not signed off): 27 passed; open: goals`` and wrote the
record that this release run compared.

Release 1.1
-----------

The sign-off command was run once with the release bars, on the final layout
of the clean run of commit 452e9bf (``make signoff`` from an empty build
folder in a clean checkout), after the recorded run (runs/signoff.csv as it
stood then), from a checkout of commit debd2b7, which holds that record::

    signoff run signoff/mce.toml --release --out build/signoff/release -j 8

With ``--release`` nothing may be open, so the die area goal, whose miss is
listed in signoff/pending, fails here instead of standing open. Its verdict
lines, in the order the checks finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  crossings    7 of 7 items passed, 129 s
    PASS  grid         7 of 7 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  electrical   13 of 13 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 159 s
    PASS  slack        36 of 36 items passed, 164 s
    PASS  corners      11 of 11 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 470 s
    PASS  power        4 of 4 items passed, 513 s
    PASS  constrained  19 of 19 items passed, 525 s
    PASS  clocks       16 of 16 items passed, 525 s
    PASS  exceptions   3 of 3 items passed, 525 s
    PASS  sdc          23 of 23 items passed, 525 s
    PASS  macros       15 of 15 items passed, 752 s
    PASS  bench        16 of 16 items passed, 753 s
    PASS  routing      6 of 6 items passed, 766 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  gatesim      24 of 24 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1267 s
    PASS  rtl          7 of 7 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 1316 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL mce (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The failing item, shortened to its first 200 characters::

            fail die_area_um2: 46200 (at most 38700) [open: 46,200.4 um2 against 38,700: the core must hold one upright frame memory length (core 250.290 x 166.860 um); the 53% outline would be 38,323.2 u

Every check but the goals passed, and the record check passed all 16
figures against runs/signoff.csv as it stood then. Release 1.1, now
superseded, was therefore not signed off,
for one reason: the die area goal (46,200 against 38,700 um2), which the
frame memories of the specification set. The README gives the cause.

Release 1.0
-----------

The sign-off command was run once with the release bars, on the final layout
of the flow at commit 980d5cd, after the recorded run (runs/signoff.csv as
it stood then; the clean run of release 1.1 has since replaced it)::

    signoff run signoff/mce.toml --release --out build/signoff/release -j 8

With ``--release`` nothing may be open, so the three checks whose misses are
listed in signoff/pending fail here instead of standing open. Its verdict
lines, in the order the checks finished::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 137 s
    FAIL  slack        34 of 36 items passed, 140 s
    PASS  corners      11 of 11 items passed, 142 s
    PASS  crossings    7 of 7 items passed, 171 s
    PASS  bench        16 of 16 items passed, 204 s
    PASS  lvs          7 of 7 items passed, 259 s
    PASS  constrained  19 of 19 items passed, 389 s
    FAIL  clocks       14 of 16 items passed, 389 s
    PASS  exceptions   3 of 3 items passed, 389 s
    PASS  sdc          23 of 23 items passed, 389 s
    PASS  macros       15 of 15 items passed, 428 s
    PASS  power        4 of 4 items passed, 664 s
    PASS  routing      6 of 6 items passed, 674 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  coverage     3 of 3 items passed, 942 s
    PASS  gatesim      24 of 24 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1247 s
    PASS  rtl          7 of 7 items passed, 1272 s
    PASS  mutants      2 of 2 items passed, 1304 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL mce (not signed off): 26 passed; failed: slack, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The failing items, shortened to their first 200 characters::

            fail hold/func/FF: -0.000329 ns (at least 0), u_regs.g_template[11].u_word.q[22]_reg/QN to cfg[493]_reg/D; 1 of 18045 endpoints miss, by 0.000329 ns in all [open: hold at FF -0.33 ps at one en
            fail hold/shift/FF: -0.000329 ns (at least 0), u_regs.g_template[11].u_word.q[22]_reg/QN to cfg[493]_reg/D; 1 of 18025 endpoints miss, by 0.000329 ns in all [open: hold at FF -0.33 ps at one e
            fail slew/func/TT: 61.329 ps (at most 60), u_lane1.s5_b_high[0][8]_reg/CLK; 8 of 8461 pins over [open: clock pin slew at TT 61.3 ps against 60, at 8 of 8461 flop clock pins (worst u_lane1.s5_b
            fail slew/shift/TT: 61.329 ps (at most 60), u_lane1.s5_b_high[0][8]_reg/CLK; 8 of 8461 pins over [open: clock pin slew at TT 61.3 ps against 60, at 8 of 8461 flop clock pins (worst u_lane1.s5_
            fail die_area_um2: 46200 (at most 38700) [open: 46,200.4 um2 against 38,700: the core must hold one upright frame memory length (core 250.290 x 166.860 um); the 53% outline would be 38,323.2 u

The record check passed all 16 figures against runs/signoff.csv. The block
is therefore not signed off at release 1.0. The three misses are the hold
path at FF (-0.33 ps), the clock pin slew at TT (61.3 ps at 8 pins) and the
die area goal (46,200 against 38,700 um2). The README and the pending list
give their causes.
