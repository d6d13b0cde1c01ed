Runs
====

One row per run that reached a stage. Slack is the worst at SS for setup
(pix_clk) and at FF for hold, in ps. Area is the design area reported by the
stage, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - Trial synthesis
     - 1e983e2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,669 (2 classes)
   * - Placement
     - 3ce4935
     - placement
     - -1.8
     - -1.8
     - +5.1
     - n/a
     - n/a
     - 18,212
   * - Placement, skid reset fix
     - 4f4cbda
     - placement
     - -6.3
     - -6.4
     - +7.7
     - n/a
     - n/a
     - 18,143
   * - Clock tree, cloned gates
     - 57f3661
     - clock tree
     - +3.9
     - 0
     - +14.8
     - n/a
     - n/a
     - n/a
   * - Placement, memories on the M4 grid
     - 2ec89d0
     - placement
     - +1.2
     - 0
     - +7.9
     - n/a
     - n/a
     - 18,142
   * - CTS and route trial
     - 3ce4935
     - route (trial)
     - +0.3
     - 0
     - +10.0
     - 0
     - 2,705
     - 18,754
   * - Placement, three classes, no ABC buffers
     - f3f5fae
     - placement
     - +0.6
     - 0
     - +4.8
     - n/a
     - n/a
     - 18,783
   * - Clock tree, designed tree
     - 6362ba5
     - clock tree
     - -0.7
     - -0.7
     - +15.0
     - n/a
     - n/a
     - n/a
   * - Global route, first full pass
     - 6362ba5
     - global route
     - -32.1
     - -170.6
     - +10.1
     - 0
     - n/a
     - 19,065
   * - Detailed route, first full pass
     - 6362ba5
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 19,065
   * - Final, first full pass
     - 6362ba5
     - final (extracted)
     - +27.8
     - 0
     - +0.3
     - 0
     - 0
     - 19,065
   * - Clock tree, balance on clock wires
     - 4ba3fdb
     - clock tree
     - +3.6
     - 0
     - +15.0
     - n/a
     - n/a
     - n/a
   * - Global route, second pass
     - 4ba3fdb
     - global route
     - -22.8
     - -72.3
     - +10.2
     - 0
     - n/a
     - n/a
   * - Detailed route, second pass
     - 0b79ff9
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - Final, second pass (sign-off run)
     - 980d5cd
     - final (signoff)
     - +44.0
     - 0
     - -0.3
     - 0
     - 0
     - 19,073
   * - Clock tree, balance bound 68 ps
     - 83d1844
     - clock tree
     - -0.8
     - -0.8
     - +15.0
     - n/a
     - n/a
     - n/a
   * - Global route, hold margin 20 ps
     - 83d1844
     - global route
     - -35.1
     - -88.3
     - +19.2
     - 0
     - n/a
     - 19,181
   * - Detailed route, hold margin 20 ps
     - 83d1844
     - detailed route (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Clock tree trial, bound 62 ps
     - 83d1844
     - clock tree
     - +3.8
     - 0
     - +15.0
     - n/a
     - n/a
     - n/a
   * - Clock tree, 20-flop leaves
     - a8df55a
     - clock tree
     - +2.7
     - 0
     - +15.0
     - n/a
     - n/a
     - n/a
   * - Clean run, leaf pass in the global route session
     - a8df55a
     - global route (stopped, EST-0104)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Clean run, leaf stage
     - 56c2865
     - global route (stopped at its summary)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - Clean run, clock tree
     - 452e9bf
     - clock tree
     - +2.7
     - 0
     - +15.0
     - n/a
     - n/a
     - n/a
   * - Clean run, global route
     - 452e9bf
     - global route
     - -40.6
     - -120.5
     - +18.9
     - 0
     - n/a
     - 19,207
   * - Clean run, detailed route
     - 452e9bf
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 19,207
   * - Clean run, final (sign-off run)
     - 452e9bf
     - final (signoff)
     - +37.3
     - 0
     - +2.0
     - 0
     - 0
     - 19,207
   * - Clock tree trial 1, tap buffers split
     - 644d7e5 and trial edits
     - clock tree
     - +1.9
     - 0
     - +15.0
     - n/a
     - n/a
     - 19,046
   * - Global route trial 1
     - 644d7e5 and trial edits
     - global route
     - -41.5
     - -134.8
     - +19.6
     - 0
     - n/a
     - 19,174
   * - Final trial 1 (sign-off timing)
     - 644d7e5 and trial edits
     - final (signoff timing)
     - +34.9
     - 0
     - +13.9
     - 0
     - 0
     - 19,174
   * - Clock tree trial 2, tap buffers alike
     - acf15a2 (flow)
     - clock tree
     - +2.0
     - 0
     - +14.7
     - n/a
     - n/a
     - 19,044
   * - Global route trial 2
     - acf15a2 (flow)
     - global route
     - -44.1
     - -152.6
     - +19.5
     - 0
     - n/a
     - 19,173
   * - Final trial 2 (sign-off timing)
     - acf15a2 (flow)
     - final (signoff timing)
     - +32.7
     - 0
     - +14.6
     - 0
     - 0
     - 19,173
   * - CI with a second build folder
     - 4d8a56d
     - placement
     - +0.6
     - 0
     - +4.8
     - n/a
     - n/a
     - 18,783
   * - Clean run 1.2, clock tree
     - acf15a2
     - clock tree
     - +2.0
     - 0
     - +14.7
     - n/a
     - n/a
     - 19,044
   * - Clean run 1.2, global route
     - acf15a2
     - global route
     - -44.1
     - -152.6
     - +19.5
     - 0
     - n/a
     - 19,173
   * - Clean run 1.2, detailed route
     - acf15a2
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 19,173
   * - Clean run 1.2, final (sign-off run)
     - acf15a2
     - final (signoff)
     - +32.7
     - 0
     - +14.6
     - 0
     - 0
     - 19,173
   * - ECO 1 trial 1, no port buffers
     - 85b221a
     - ECO final
     - +32.7
     - 0
     - +14.6
     - n/a
     - 0
     - 19,175
   * - ECO 1 run 2, port buffers
     - a0fc935
     - ECO final (signoff)
     - +32.4
     - 0
     - +14.6
     - n/a
     - 1 short
     - 19,181
   * - ECO 1 trial 3, wide wires as special wires
     - 38f07dc
     - ECO detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 short
     - n/a
   * - ECO 1 trial 4, global route off wide wires
     - 38f07dc (stage edited)
     - ECO final (signoff, partial)
     - +32.4
     - 0
     - +14.6
     - n/a
     - 1 short
     - 19,181
   * - ECO 1 trial 5, clock net routed again
     - de12356
     - ECO final (signoff)
     - +32.4
     - 0
     - +14.6
     - n/a
     - 0
     - 19,181
   * - Clean run 1.3, release 1.2 layout (sign-off run)
     - 16b4fdd
     - final (signoff)
     - +32.7
     - 0
     - +14.6
     - 0
     - 0
     - 19,173
   * - Clean run 1.3, ECO 1 (sign-off run)
     - 16b4fdd
     - ECO final (signoff)
     - +32.4
     - 0
     - +14.6
     - n/a
     - 0
     - 19,181
   * - Spares 1, tiles of 60 rows
     - before 43ea58a
     - spares detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped, DRT-1231 at u_classify.templates[17]_reg/SE
     - n/a
   * - Spares 2, route again after the error
     - 43ea58a
     - spares detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped, pin not read from the log
     - n/a
   * - Spares 3, router output captured
     - 43ea58a (stage edited)
     - spares detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,954 markers after the second route's first pass, stopped
     - n/a
   * - Spares 4, pin's net routed from the start
     - e52cade
     - spares placement
     - n/a
     - n/a
     - n/a
     - n/a
     - failed, escaped name lost
     - n/a
   * - Spares 5
     - 0dfcd91
     - spares detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped for the tile change
     - n/a
   * - Spares 6, tiles of 52 rows
     - 5093eea
     - spares detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0, then failed writing the marker file
     - n/a
   * - Clean runs of 43ea58a, e52cade, 0dfcd91, 5093eea
     - as named
     - release 1.2 synthesis to detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped for fixes to the spares stage
     - n/a
   * - Spares 7, dev layout (sign-off run, trial)
     - 6e7ea00 (stage)
     - spares final (signoff)
     - +32.4
     - 0
     - +13.9
     - n/a
     - 0
     - 19,361
   * - Metal-only trial on the copy of spares 7
     - 5e3b57a
     - trial detailed route (signoff --only)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 19,361
   * - Clean run 1.4, release 1.2 layout
     - 6e7ea00
     - final
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 19,173
   * - Clean run 1.4, ECO 1
     - 6e7ea00
     - ECO final
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,181
   * - Clean run 1.4, spares (sign-off runs of 5e3b57a and ae84119)
     - 6e7ea00
     - spares final (signoff)
     - +32.4
     - 0
     - +13.9
     - n/a
     - 0
     - 19,361
   * - ECO 2, 1, first mapping
     - before 5d70714
     - ECO 2 mapping
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped, Tcl error before routing
     - n/a
   * - ECO 2, 2, first mapping (sign-off --only, spare check)
     - 5d70714
     - ECO 2 final (signoff --only)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0; spare reach 31.9 um, stage changed
     - 19,361
   * - ECO 2, 3, spares spread (sign-off --record, own checks, views)
     - 26edfe3 (stage), 0c6e965
     - ECO 2 final (signoff)
     - +32.4
     - 0
     - +13.9
     - n/a
     - 0
     - 19,361
   * - Clean run 1.5, release 1.2 layout, ECO 1 and spares
     - 4ac21ec
     - spares final
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 19,361
   * - Clean run 1.5, ECO 2 (make signoff; release run and views of f57b4ec)
     - 4ac21ec
     - ECO 2 final (signoff)
     - +32.4
     - 0
     - +13.9
     - n/a
     - 0
     - 19,361
   * - Release 2.0 trial 1, tree without the chain reorder (scratch)
     - 93de0ba
     - clock tree; clock leaves
     - -33.5
     - -93.9
     - +14.7
     - n/a
     - n/a
     - n/a
   * - Release 2.0 trial 2, memory gates alone on ICGx6p67DC and ICGx8DC (scratch)
     - fb0ebeb
     - clock tree; clock leaves
     - -25.2
     - -73.2
     - +13.8
     - n/a
     - n/a
     - n/a
   * - Release 2.0, first layout
     - cbf2c68
     - place
     - +0.7
     - 0
     - +4.8
     - n/a
     - n/a
     - 18,829
   * - Release 2.0, first layout
     - cbf2c68
     - clock tree
     - -14.9
     - -42.3
     - +13.8
     - n/a
     - n/a
     - 19,042
   * - Release 2.0, first layout
     - cbf2c68
     - global route
     - -9.8
     - -9.8
     - +19.5
     - 0
     - n/a
     - 19,109
   * - Release 2.0, first layout
     - cbf2c68
     - detailed route (extracted)
     - +27.4
     - 0
     - +10.8
     - 0
     - 0
     - 19,101
   * - Release 2.0, first layout (hold buffers and spares of 7d19634)
     - 7d19634
     - final (signoff --record)
     - +27.4
     - 0
     - +14.9
     - 0
     - 0
     - 19,291
   * - Release 2.0, port stage of 06bd0ca from the first layout's tree (scratch)
     - 06bd0ca
     - global route
     - -9.8
     - -9.8
     - +19.5
     - 0
     - n/a
     - 19,110
   * - Release 2.0, second layout (upsampler mend)
     - 7dda416
     - place
     - -0.2
     - -0.2
     - +5.2
     - n/a
     - n/a
     - 18,895
   * - Release 2.0, second layout
     - 7dda416
     - clock tree
     - +3.3
     - 0
     - +13.4
     - n/a
     - n/a
     - 19,101
   * - Release 2.0, second layout
     - 7dda416
     - global route
     - -42.5
     - -103.9
     - +19.0
     - 0
     - n/a
     - 19,176
   * - Release 2.0, second layout
     - 7d41e13
     - detailed route (extracted, fix stage)
     - +31.7
     - 0
     - +12.1
     - 0
     - 1
     - n/a
   * - Release 2.0, second layout
     - 7d41e13
     - final (make signoff of 96f891e)
     - +31.8
     - 0
     - +13.2
     - 0
     - 1 short
     - 19,358
   * - Release 2.0, third layout (grid hang mend)
     - 4459e6f
     - place
     - +0.8
     - 0
     - +5.2
     - n/a
     - n/a
     - 18,886
   * - Release 2.0, third layout
     - 4459e6f
     - clock tree
     - +2.6
     - 0
     - +15.0
     - n/a
     - n/a
     - 19,098
   * - Release 2.0, third layout
     - 7cbd12d
     - global route
     - -4.7
     - -5.0
     - +19.8
     - 0
     - n/a
     - 19,172
   * - Release 2.0, third layout
     - deffb19
     - detailed route (extracted, fix stage)
     - +40.9
     - 0
     - +13.2
     - 0
     - 0
     - n/a
   * - Release 2.0, third layout
     - deffb19
     - final (make signoff; signoff run of f6eb394)
     - +40.9
     - 0
     - +15.3
     - 0
     - 0
     - 19,355

Records:

- Trial synthesis and the class count (``trial_synthesis.rst``)
- Placement at two classes (``placement.rst``)
- Clock tree and routing trial, stopped (``cts_route_trial.rst``)
- Clock gate cloning (``clock_gate_cloning.rst``)
- Pin access on the rotated frame memories (``frame_memory_pin_access.rst``)
- Detailed routing convergence (``route_convergence.rst``)
- Bench, coverage and mutants (``bench_and_mutants.rst``)
- ABC buffering at three classes (``abc_buffers.rst``)
- Designed pixel clock tree (``designed_clock_tree.rst``)
- First full pass to GDS (``first_full_pass.rst``)
- Second full pass: clock slew, port buffers and the ECO stage (``second_pass.rst``)
- Third pass: clock leaf slew and the hold margin, and the clean run (``third_pass.rst``)
- Worst paths of the final layout (``worst_paths.rst``)
- Sign-off figures of the last recorded run (``signoff.csv``, written by ``signoff run --record``)
- Release run (``release.rst``)
- Gate clones at one tap (``clock_tap_balance.rst``)
- Timing models of the hand-off (``timing_models.rst``)
- Hand-off corrections of release 1.2 (``handoff_corrections.rst``)
- ECO 1 on release 1.2 (``eco1.rst``)
- Spare cells on release 1.3 (``spares.rst``)
- ECO 2 in metal alone on release 1.4 (``eco2.rst``)
- Power recovery, release 2.0 (``power_recovery.rst``)
- Upsampler mend and the second layout of release 2.0 (``upsampler_mend.rst``)
- Grid hang mend and the third layout of release 2.0 (``third_layout.rst``)
