Design review findings
======================

The plan was reviewed against the requirements before design work started,
by reviewers with no part in it, and again later from the plan and the
requirements alone. After the first layout, the change of floorplan and
clock tree was reviewed against the requirements, the plan and the run
records. Each finding below gives the failing case that was shown,
its severity, what was done about it, and the bench run or flow run that
covers it. Bench runs are named by their plusargs (``+test=NAME``) and run by
``signoff run signoff/mce.toml --only bench``.

First review
------------

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-1
     - serious
     - A gated bank with a synchronous reset keeps its old values when the reset comes while its enable is low (programming after a bus reset, stale beats after a pixel reset).
     - Every clock gate's enable includes its bank's reset.
     - ``test=resets`` (each reset alone in mid-traffic, ``out_ready`` low across it); ``make fourstate`` in CI
   * - DR-2
     - serious
     - A pixel reset right after the acknowledge of a read can hang the bus side or return half-cleared data with OKAY.
     - The pixel reset is synchronized into hclk, where it ends the access with ERROR. The pixel side acts only on a request seen low since its reset. Read data hold flops have no reset.
     - ``test=resets``, ``test=minreset`` (pixel reset in each cycle of a bridge read and write)
   * - DR-3
     - serious
     - A write in the first hclk cycle after ``hresetn`` rises is lost behind a reset synchronizer.
     - The hclk flops take ``hresetn`` directly.
     - ``test=resets`` (write and read back in the first cycle after the reset)
   * - DR-4
     - serious
     - New templates and grid between two frames reach the classifier while it still scores the previous frame's last row.
     - Each unit keeps its own copy, loaded at its own frame boundary.
     - ``test=grid`` (templates, filter shift and grid changed between back-to-back frames)
   * - DR-5
     - serious
     - A start of frame inside a 12-word update runs half old and half new.
     - The update bit: the group is committed at a start of frame only while the bit is set.
     - ``test=race`` (update group straddling a start of frame in each cycle)
   * - DR-6
     - serious
     - An early start of frame adds onto uncleared counts or collides with the classifier's clear.
     - ``in_ready`` is held until the classifier is done, both sets are swept and rows 0 and 1 are fetched again.
     - ``test=malformed`` (early start of frame, short and long lines, each followed by a checked good frame)
   * - DR-7
     - serious
     - With 8 x 2 blocks a 64-block row is read and cleared in 512 cycles and the classifier overruns.
     - Two cycles a word are counted, and the specification derives the smallest block from 8 COLS + 64 cycles.
     - ``test=grid`` (smallest legal block at full width)
   * - DR-8
     - serious
     - A trunk from the corner plus a tree balanced from the middle breaks the 80 ps skew and 350 ps insertion limits.
     - One balanced tree over every ``pix_clk`` sink with clock wires on M5 and above. That tree missed insertion (I-2), and this finding is replaced by C-3.
     - Insertion and skew script after the clock tree (``make clock-report`` on the tool's tree: skew met, insertion 396 ps at SS); now covered under C-3
   * - DR-9
     - minor
     - With 1 to 3 block rows the prefetch reads rows the filter has not written.
     - At least 4 block rows.
     - ``test=grid`` (4 block rows, back-to-back frames)
   * - DR-10
     - minor
     - Three states that sum to 1.0 round to 513/512 and wrap the neutral remainder.
     - The weight sum saturates at one and the neutral remainder is clamped at zero.
     - ``test=grid`` (every class at full weight)
   * - DR-11
     - minor
     - 4K and 8K frames do not divide into a full grid of even-height, 8-pixel-wide blocks.
     - Statistics on even lines, and the last block row and column take what remains.
     - ``test=grid`` (partial last block row and column)
   * - DR-12
     - minor
     - A table access during back-to-back frames waits forever or steals a pixel's read.
     - Table accesses while a frame is active end with ERROR.
     - ``test=bus`` (table access during a frame and after its last beat)
   * - DR-13
     - minor
     - A 3:2 core with equal margins is not a 3:2 die.
     - The die is 3:2 and the margins keep the ratio.
     - Floorplan check in CI (``make check-floorplan``)
   * - DR-14
     - minor
     - Eight chains cannot all be within one flop when the hclk domain has under 100 flops.
     - Chain 0 is the short hclk chain, chains 1 to 7 are balanced.
     - Scan check in CI; ``make scan-sim`` on the final netlist (at three classes, chain 0 has 105 hclk flops and chains 1 to 7 have 1,193 or 1,194 each, as the scan stage of the current build reports)
   * - DR-15
     - minor
     - ``in_ready`` stays high until the reset has passed the synchronizer.
     - The reset window is defined in clock edges, with ``in_ready`` low for all of it.
     - ``test=resets`` (``in_ready`` at each edge around ``pix_rst_n``)

Two points of the first review were not taken. Choosing the class count by
the nearest cell count was read as logic added to reach a size, but the
requirements accept 2 to 4 classes once trial synthesis gives the area, so
the rule stood. Since the frame memories came to set the outline, the class
count follows the specification's plan of three classes instead (I-5). The
missing scan twin of the reset synchronizers assumed
flops with an asynchronous reset, which the design does not use.

Second review
-------------

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R2-1
     - serious
     - After a pixel reset alone, the units' reset copies run on defaults while the registers read back the committed values.
     - The committed copy has no reset and the units reload from it at each frame boundary.
     - ``test=resets`` (pixel reset after a committed update)
   * - R2-2
     - serious
     - A bus reset during a table write clears the hold flops while the pixel side still uses them, so a wrong entry is written.
     - Hold flops for address, data and direction have no reset and load only while the handshake is idle.
     - ``test=resets``, ``test=minreset`` (bus reset in each cycle of a table write, every entry read back)
   * - R2-3
     - serious
     - A pending update bit commits a half-written second group at the next start of frame.
     - A write to any programming register clears the pending bit.
     - ``test=bus``, ``test=race``
   * - R2-4
     - serious
     - After a bad frame that ends on time or late, the prefetched rows of the discarded memory weight the next frame.
     - Any bad frame holds the next start of frame and the rows are fetched again from the memory in use.
     - ``test=malformed`` (bad frames of every kind, each followed by a checked good frame)
   * - R2-5
     - minor
     - Class weights that add up to more than one amplify chroma where classes overlap.
     - The block scores are limited in class order so that their sum is at most 255, and the filter and interpolation keep the limit.
     - ``test=grid`` (every class at full weight); the reference model

Findings from implementation
----------------------------

These came from runs rather than from reading the plan. I-1 and I-2 changed
the plan, and the change was reviewed again (Review of the floorplan and
clock change, below).

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - I-1
     - serious
     - In the first layout the rotated 2048 x 39 frame memories could not be routed: every way into a pin broke the router's spacing to the memory's obstruction or the kit deck's M4 width rule.
     - The frame memories stand upright (R0) against the east core edge with their pins facing west, and every macro pin must lie on its layer's tracks. The core must then hold one memory length, so the die is 263.250 x 175.500 um at 43.5% starting utilization. The 53% outline (core 226.800 x 151.200 um, die area 38,323.2 um2) is lower than one memory and cannot be reached, so it is a listed miss, as is the die-area goal of 38,700 um2. Closed for routing: every full pass routed to zero markers, and signoff's routing check found no open or short (last on the clean run of commit acf15a2).
     - Floorplan check in CI (``make check-floorplan``); detailed routing with zero markers at the memory pins. The failure is recorded in Pin access on the rotated frame memories (runs/).
   * - I-2
     - serious
     - pix_clk insertion is 468 ps at SS after the tree (limit 350), because each pipeline gate drives about a thousand flops.
     - Cloning the large gates beside their flop groups brought it to about 388 ps, still over the limit (Clock gate cloning, in runs/). The tool's tree is replaced by a designed one: a BUFx24 at the port, a 0.16 um trunk on M6 and M7 to a BUFx24 root at the centre of the flops, and three buffered H levels to an 8 x 8 grid of taps. At each tap every clock gate gets its own clone for at most 20 flops and ungated flops hang on leaf buffers, so every flop is the same number of stages from the port. Every macro clock pin has its own BUFx4 leaf buffer fed from its nearest tap. The specification budgets 262 ps at SS for a flop and 276 ps for a frame memory pin. The second full pass met insertion and skew but left 8 flop clock pins at 61.3 ps at TT (limit 60), because the balancing pass judged leaf slew on the placement estimate; a clock leaf stage now steps up slow leaves on global route wires (Third pass, in runs/). A tap with more than eight drivers now gets further tap buffers beside it, sized alike, so that the gate clones at one tap arrive together (Gate clones at one tap, in runs/). On the final layout of release 1.2 (clean run of commit acf15a2) the clock report measured 298.5 ps insertion and 52.1 ps skew at SS (228.9 and 38.9 ps at TT, 189.5 and 31.7 ps at FF), and the sign-off command's clock check found the clock pin slew at TT at most 54.0 ps. Closed.
     - Clock report (``make clock-report``) at SS, TT and FF after the tree and on the final layout; signoff's clocks check (clock pin slew at TT)
   * - I-3
     - serious
     - The raw ``hresetn`` port fed the pixel domain's reset synchronizer, so its 1.375 ns input delay exceeded the 1.176 ns crossing bound.
     - ``hresetn`` is registered in hclk before its synchronizer.
     - signoff early run and crossings check
   * - I-4
     - minor
     - ``out_sof`` and ``out_eol`` were unknown after reset, because the output buffer's head entry had no reset.
     - The output buffer's head entry is cleared during reset.
     - ``make fourstate``
   * - I-5
     - minor
     - The block was built with two classes and 17 macros, chosen by cell count from the trial synthesis, while the specification plans three classes (sky, foliage, skin). Once the frame memories set the outline (I-1), the class count no longer changes the area.
     - ``NUM_CLASSES`` is 3 and the block holds 19 macros, as the specification plans. The synthesized netlist has 58,237 cells, and the final layout 68,938 placed cells (clean run of commit acf15a2).
     - Bench, coverage and mutants at three classes (signoff's function checks in CI)

Review of the floorplan and clock change
----------------------------------------

The first layout showed that the rotated frame memories cannot be routed
(I-1) and that the tool's clustering below a long trunk misses insertion
(I-2). The plan was changed to upright frame memories against the east
edge, three classes and a ``pix_clk`` tree designed above the clock gates,
and the change was read for faults against the budgets and the physical
facts. The area, the pixel output path across the memory wall (about 200 ps
of 611 ps), the frame memory read path (about 400 ps of 1141 ps), the M6
tracks over memory B, and the finding that the 53% outline is lower than one
memory at two, three or four classes were recomputed and hold.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - C-1
     - serious
     - Mirrored about the x axis (MX), a frame memory's pins land 28 nm past a multiple of the 48 nm M4 pitch while the tracks lie 12 nm past one, so all 92 pins are 16 nm off the tracks for any origin on the 2.16 um grid. In the first layout, three tables off their tracks gave 2,642 router markers.
     - The frame memories stand in R0 with their clock pins at the north end, fed from the northeast tap. The floorplan rule is that every macro pin lies on its layer's tracks, and the floorplan check tests it.
     - Floorplan check in CI (``make check-floorplan``), whose self-test (``make check-floorplan-selftest``) mirrors memory A about the x axis and must report pins off the M4 tracks; detailed routing with zero markers at the memory pins
   * - C-2
     - serious
     - A double-width clock rule on M6 and M7 gives 0.064 um wires, which the width table (0.032, 0.16, 0.288 um and up) does not allow. The first tree's double-width rule left 5,264 markers after the router's first pass.
     - Every net above the taps uses the legal 0.12 um width on M5 and 0.16 um on M6 and M7 with the default spacing, and the tap and leaf nets keep minimum width with double spacing on M5 to M7.
     - The clock tree trial; detailed routing with zero markers on the clock nets
   * - C-3
     - serious
     - From the first tree's figures (32 ps port buffer, 95 ps minimum-width trunk, 34 ps per buffered level, 36 ps gate, 0.8 ps per um of leaf wire), a four-level H-tree with gates up to 46 um from their taps reaches about 356 to 386 ps at SS, and a gate at its tap and one at the far end of its region, each with a leaf level, differ by about 87 ps (limits 350 and 80 ps).
     - A wide trunk and upper levels, a clone of every gate at each tap so that every flop has the same depth, and the wire from tap to sink in the budget. The specification derives the budget stage by stage from the measured figures, and a trial tree on the placed database confirms or refutes it before layout work goes on.
     - Clock report (``make clock-report``) at SS, TT and FF after the trial tree and on the final layout
   * - C-4
     - minor
     - The plan's grid listed M5 and M6 straps under M8 and M9. M6 and M8 are both horizontal, so without M7 straps the M8 and M9 supplies reach no rail.
     - M7 straps at 10.8 um join M6 to M8, as the flow already builds them.
     - signoff's grid check, in CI on the placed database and in the full run

DR-8 is replaced by C-3, because the single tree balanced by the tool is
what missed. The runs that cover C-1 to C-4 are the First full pass to GDS
record and the final layout of the second pass: C-1 by the floorplan check
and its self-test (92 pins off the M4 tracks on the mirrored copy) and zero
router markers, C-2 by zero router markers with the 0.12 and 0.16 um clock
wires (the extra spacing of the first rule stopped the global router, so the
wide rule keeps the default spacing), C-3 by the clock report above (the
estimate at the clock tree stage read about 55 ps above the extraction),
and C-4 by signoff's grid check (7 of 7 items) in CI and in the full run.

Review of what landed
---------------------

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - L-1
     - minor
     - Entry I-2 of this table had stray text.
     - I-2 was rewritten with the designed tree and its measured figures.
     - This document
   * - L-2
     - serious
     - The functional SDC sources the sign-off command's Tcl library by absolute path, so it cannot be handed to the SoC.
     - ``make views`` writes a stand-alone SDC for each mode and corner, with the port delays resolved to numbers and no ``source`` line.
     - ``make check-views-sdc`` (same port slacks as the block's SDC in a fresh session, to 0.1 ps) and its self-test, which adds a ``source`` line and moves one input delay
   * - L-3
     - minor
     - About 2,800 BUFx2 from ABC's own buffering were kept without a reason from the current floorplan.
     - Placement with and without them was compared on the upright-memory floorplan. They gained 0.55 ps of setup slack for 133 um2, so ABC no longer buffers.
     - ABC buffering at three classes (runs/)
   * - L-4
     - minor
     - Two mutants survived: a memory chip enable stuck at 1 outside test mode, and a clock gate enable stuck at 1.
     - The test-mode run now writes every table entry in test mode, which kills the 64 x 28 chip-enable mutant. For frame memory B's chip enable and the start record's gate, a written argument shows that no port or register sees the first, and that the second changes no weight or output word. That ``in_ready`` never moves under the second is not shown, so it stays listed.
     - Bench, coverage and mutants (runs/)

ECO 1
-----

Release 1.3 is release 1.2's layout with ECO 1, a scripted change on the
routed database. The change was read against the interface description, the
integration notes and the run records before its cells were chosen, by
working the cases below through the patch and the layout.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - E-1
     - minor
     - A table write during a frame ends with ERROR and is dropped. Software that ignores bus errors, as a polling driver may, loses the write with no trace in any register.
     - STATUS[3] TABLE_REJECT, a sticky bit set by a table access that the lanes reject, cleared by writing 1 and by a bus reset, kept through a pixel reset. The bus carries one access at a time, so a rejection and its clear never meet in one cycle from the ports; set wins if they do.
     - ECO bench ``+test=bus`` (rejected read and write, accepted accesses between frames, clear by writing 1, clear right after a rejection and rejection right after a clear, other errors) and ``+test=resets`` (bus reset at each of 12 cycles of a rejected access, pixel reset in mid-frame, first access after each reset), run by ``signoff run signoff/mce_eco1.toml --only bench``; the same bench fails on release 1.2's RTL at the ID and at bit 3
   * - E-2
     - minor
     - Software cannot tell the changed block from release 1.2: both would read ID 0x4D43_0103.
     - The ID revision goes to 2, so ID reads 0x4D43_0203. The ID is built in two flops' D logic, and the ECO swaps the two gates that already hold the functions of bits 8 and 9, with no new cell.
     - ECO bench ID reads in ``+test=bus`` and ``+test=resets``; equivalence of the ECO netlist with the patched RTL's synthesis (``signoff run signoff/mce_eco1.toml``, equiv)
   * - E-3
     - serious
     - The ``in_ready`` port net also feeds the logic behind ``in_valid``, so with 92.16 fF on every output the block's setup at ``in_valid`` reads 15.5 ps worse at SS, which the timing models cannot show (model check at that load on release 1.2: 15.3 ps optimistic). ``scan_in[0]`` meets its first cell 112 um from its pin. A query over every signal port found 68 such ports: outputs whose driver sits far from the pin or drives other loads, and inputs whose first cell is far or shared.
     - Every signal output gets a buffer that drives only its port, and every signal input one buffer, each at the row point nearest its pin; ``scan_out[0]``, 230 um from its chain's end, also gets a repeater half way. The east pins stay 55 um from the nearest row across the frame memories, and the two clock ports keep their trees' root buffers.
     - ``make eco1-check-ports`` on the ECO layout, which fails on release 1.2's layout and names ``in_ready`` and ``scan_in[0]`` (``make eco1-check-ports-frozen``); ``make check-views`` at 92.16 fF and behind BUFx2 and BUFx12f drivers

Spare cells
-----------

Release 1.4 is release 1.3's layout with spare cells added by a scripted
stage (specification, Spare cells). The cases below were worked through the
stage script, the spare check and the metal-only trial.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - S-1
     - serious
     - A spare connected by mistake: a spare output wired into the logic, or an input on a signal net, changes the function and can fight a driver.
     - Every spare input is on its own cluster's tie net and every output is open. The stage creates the tie nets and connects nothing else.
     - ``make check-spares`` on the release 1.4 layout; ``make check-spares-selftest``, whose bad copy has ``spares_c000_nand2_0/Y`` on a register's next state and must be rejected; ``signoff run signoff/mce_spares.toml`` (equiv and rtl against release 1.3's design, structure)
   * - S-2
     - serious
     - A spare flop on a clock net is a clock sink that the tree was not built for, and a spare on a scan chain changes the chain's length and the test patterns.
     - The spare flop's CLK, SE, SI and D are tied low, and its QN is open.
     - ``make check-spares`` (clock nets found from the tree's buffers and the clock ports, chains traced from each ``scan_out``); the self-test's bad copy has a spare flop on the leaf of its nearest register and another stitched into a chain; ``make spares-clock-report`` and ``make spares-scan-sim``; [frozen] clock_tree in ``signoff/mce_spares.toml``
   * - S-3
     - serious
     - A spare removed, sized or used by a later stage: a hold repair or timing ECO that sees an unloaded gate may delete it or take it as a buffer, and the next metal-only fix then finds no spare.
     - Every spare and tie is dont_touch in the database, and so are the tie nets.
     - ``make check-spares`` (each listed spare present, its master unchanged, dont_touch); the self-test's bad copy has one spare removed and one without dont_touch
   * - S-4
     - serious
     - A spare out of metal reach: too far from the register that a fix needs, so the added wire breaks the pixel period at SS, or so hemmed in that it cannot be wired without moving cells.
     - Clusters in every tile with a register or busy logic, 18 um of Manhattan distance at most from each register to the nearest spare of each kind (specification, Spare cells).
     - ``make check-spares`` (farthest register for each kind, against 18 um; the self-test's bad copy has the spare flops around one register removed); ``make spares-trial``, which wires one spare of each kind by metal alone on a copy and judges it with ``signoff run signoff/mce_spares_trial.toml --only frozen,routing,antenna,drc,lvs`` (base layers kept)
   * - S-5
     - minor
     - The spares stage changes release 1.3's placed cells or clock tree, or reroutes far more than the tie nets.
     - The stage locks every existing cell, routes only the tie nets, and has its own goals on the frozen figures.
     - ``signoff run signoff/mce_spares.toml``: [frozen] ports, pins, pin_order, outline, placement and clock_tree against release 1.3, goals cells_added, cells_removed, cells_resized, cells_moved and nets_rerouted

ECO 2 in metal alone
--------------------

Release 1.5 is release 1.4's layout with ECO 2, which answers unmapped word
offsets with OKAY and 0 and moves the ID revision to 3, made by connecting
spare cells (specification, ECO 2: unmapped offsets). The change was reviewed
before the stage was written, and M-6 was found by the spare check on the
first ECO 2 layout.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - M-1
     - serious
     - The tie nets are dont_touch, and the database refuses to disconnect a pin of a dont_touch net (``ODB-0372``), so the first cut of a spare input from its tie stops the stage.
     - The stage lifts dont_touch on a tie net for each cut and sets it again at once, and lifts it on the spares that it uses and on no other cell.
     - The ECO 2 stage (``make eco2-layout``), whose every cut goes through that step; ``make check-spares-used`` (every tie net still dont_touch), whose self-test has a tie net without dont_touch
   * - M-2
     - serious
     - A whole new synthesis as the equivalence reference left five registers of ``u_lane1.s6_a`` undecided in ECO 1, so equivalence fails on points that the change never touched.
     - The reference is release 1.4's reference with only the next-state cones of the bus slave's state, ``hreadyout_q``, ``hresp_q`` and ``hrdata_q`` registers taken from the patched synthesis (flow/eco2.mk).
     - ``signoff run signoff/mce_eco2.toml``: equiv (ECO 2 layout against that reference) and rtl (patched RTL against it)
   * - M-3
     - serious
     - The spare check fed release 1.4's list fails on every used spare (inputs off the tie, output driving logic, no dont_touch), counts used spares in the 18 um reach, and the hand-off list offers them again.
     - The stage writes the list of used spares with every pin's net. The check judges each used spare as connected exactly as listed, leaves used spares out of the mix and the reach, and judges the free ones as before. The hand-off list marks each spare used, free or tie.
     - ``make check-spares-used`` on the ECO 2 layout; ``make check-spares-used-selftest``, whose bad copy has a used spare left on its tie at one input and a free spare without dont_touch, and whose bad lists must stop the check; ``mce_spares.txt`` of ``make views``
   * - M-4
     - serious
     - Without the wide wire pass, a rerouted bus net can meet a wide clock wire on M5 with 0 router markers and a short in LVS, as in ECO 1.
     - The stage runs ECO 1's wide clock wire pass after the detailed route and stops if a rerouted net still meets a wide wire.
     - The stage's report (``0 rerouted nets meet wide clock wires``); ``signoff run signoff/mce_eco2.toml``: lvs, drc and routing
   * - M-5
     - minor
     - The sign-off command counts a tie by its connections, so a spare tie that gains a load reads as an added cell, and a tie of the logic left without a load as a removed one.
     - The mapping connects no spare tie. The constant 1 on the error term comes from a spare inverter left on its tie net, and no pin of a logic tie is cut. The stage stops if a spare tie has a load or a logic tie has none.
     - The stage's tie check; ``signoff run signoff/mce_eco2.toml``: goals cells_added and cells_removed at 0, frozen base_layers
   * - M-6
     - serious
     - The first mapping took both NAND2 of the three clusters nearest the bus slave, which left ``bridge_addr[0]_reg`` 31.9 um from a free NAND2, over the 18 um reach, so the next fix near the bus slave could not be made in metal alone.
     - A cluster gives up its last spare of a kind only where no cluster has two left, so the 13 spares come from six clusters.
     - ``make check-spares-used`` on the ECO 2 layout (reach of the free spares of each kind)

Power recovery
--------------

Release 2.0 is a new layout of release 1.5's function with each memory's
clock gated by its chip enable (specification, Release 2.0: memory clock
gates). The plan of the release was reviewed against the requirements before
the work started.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - P-1
     - serious
     - About 66 of release 1.5's 79.21 mW are in the memories, 43.4 mW of it their clock pins at every edge, so the clock tree, registers and logic have only about 13 mW to give, and buffer removal or Vt swaps cannot reach the power goal.
     - Gate each memory's clock by its chip enable, measure each memory's duty in the workload first, and set no leakage goal.
     - The power table of release 1.5 and of release 2.0 (``make r2-power-table``, Power recovery in runs/); ``signoff run signoff/mce_r2.toml``: power and goal power_mw
   * - P-2
     - serious
     - A guard of +20 ps on the tree's or global route's slack estimate cannot start (release 1.2 read +2.0 ps and -44.1 ps there, and +32.7 ps at sign-off), and global route's repair undoes any downsizing.
     - No downsizing and no Vt swap in any stage. The slack goals are read by the sign-off command on the extracted layout only.
     - ``signoff run signoff/mce_r2.toml``: goals setup_slack_ns and hold_slack_ns; the routed-database stage (flow/r2/fix.tcl), which swaps and downsizes nothing, steps cells up only on paths under 25 ps of setup on the extraction, and stops on a miss; ``make r2-vt``
   * - P-3
     - serious
     - Smaller clock leaves after the balancing pass undo it: the fast corner's clone spread rose from 7.9 ps to 21.8 ps and hold fell from +14.55 ps to +1.96 ps in a trial.
     - The balancing pass runs last, after the leaf slew pass on global route wires, and no clock cell is downsized after it.
     - The clock leaf stage's report (flow/r2/clock_leaves.tcl); ``make r2-clock-report`` (gate clone spread at a tap, every corner); ``signoff run signoff/mce_r2.toml``: slack and clocks
   * - P-4
     - serious
     - Stitching the chains after the tree leaves the placed database that CI checks without chains.
     - The chains are stitched at placement, as before, and a reorder pass after the tree changes only the order inside each chain. The chain check runs on the final database too.
     - CI's placed-database checks; the reorder pass's own chain check and self-test; ``make r2-scan-sim`` on the final netlist
   * - P-5
     - serious
     - Changing the shared stage scripts rebuilds release 1.2 differently, so ECO 1, the spares and ECO 2 no longer reproduce, and a second flow to placement in CI costs about 8 minutes.
     - Release 2.0 has its own build folder and its own scripts where a stage differs, releases 1.2 to 1.5 are compared against committed DEF checksums, and CI runs release 2.0's flow through placement in place of release 1.2's.
     - ``make signoff-r15`` (and its self-test, which rejects release 1.3's DEF as release 1.2's); ``make ci``
   * - P-6
     - serious
     - Cell and area goals that need the repair buffers to fall from 8,099 to about 3,600 cannot hold, because the same repair limits give the buffers back.
     - The goals are no-regression ceilings (release 1.5's 71,119 placed cells and 8,807 um2), and the hold buffers on scan inputs are counted before and after.
     - ``signoff run signoff/mce_r2.toml``: goals placed_cells and cell_area_um2; the hold buffer count of the power table
   * - P-7
     - serious
     - The memory model makes read data unknown after an idle edge, so "an idle memory keeps its read data" is false for release 1.5, a mutant on ``kept_word``'s select can survive the locked bench once the memories are gated, and release 1.5's simulated power includes the toggles that the unknown data cause.
     - The argument rests on every read being used only in the cycle after its own read, ``kept_word`` stays, an extra testbench lands a table access while the frame's last beats are held, and the read-data toggles get a line of their own in the power table.
     - The extra testbench of mce-r2 (``signoff run signoff/mce_r2.toml --only bench,mutants``); the power table's read-data line
   * - P-8
     - serious
     - A 25 fF memory clock pin behind an ICGx4 or ICGx5 sees 67 to 80 ps of slew at SS (76 ps for frame memory A's gate 27 um away), and the leaf slew pass skipped memory pins.
     - The memory gates stand in front of their pins, ICGx6p67DC and ICGx8DC join the gate ladder, and the leaf slew pass and the clock report include the memory clock pins. A memory gate more than 20 um from its pin (frame memory A's) drives a BUFx12f beside it, which drives the wire, since the first layout read 60.8 ps at TT there behind the ICGx8DC alone.
     - The clock leaf stage's report (slew of each memory clock pin); ``make r2-clock-report`` (memory clock pin slew at every corner and mode); ``signoff run signoff/mce_r2.toml``: clocks
