Runs
====

One row per run that reached a stage. Slack is the worst at SS for setup
(pix_clk) and at FF for hold, in ps. Area is the design area reported by the
stage, macros included.

=================== ======= ============ ======= ======= ====== ======== ===== ==========
Run                 Commit  Stage        WNS     TNS     Hold   Overflow DRC   Area (um2)
=================== ======= ============ ======= ======= ====== ======== ===== ==========
Trial synthesis     1e983e2 synthesis    n/a     n/a     n/a    n/a      n/a   16,669 (2 classes)
Placement           3ce4935 placement    -1.8    -1.8    +5.1   n/a      n/a   18,212
CTS and route trial 3ce4935 route (trial) +0.3    0       +10.0  0        2,705 18,754
=================== ======= ============ ======= ======= ====== ======== ===== ==========

Records:

- Trial synthesis and the class count (``trial_synthesis.rst``)
- Placement at two classes (``placement.rst``)
- Clock tree and routing trial, stopped (``cts_route_trial.rst``)
- Bench, coverage and mutants (``bench_and_mutants.rst``)
