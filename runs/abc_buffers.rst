ABC buffering at three classes
==============================

With the class count at 3 and the frame memories upright on the M4 track
grid, the flow was run to placement (``make place THREADS=8``) twice from the
same RTL. Only the ABC script in flow/synth.mk differed: the first had
``buffer -p`` after mapping, the second did not. Both netlists were placed with
the same floorplan, the same ``repair_design`` and the same ``repair_timing``.
Slack is from the placement stage's own reports, with ideal clocks and
parasitics estimated from placement.

==================================== =============== ===============
Figure                               With buffer -p  Without
==================================== =============== ===============
Cells after synthesis                61,077          58,256
Cells after placement                67,787          65,976
Design area after placement (um2)    18,916          18,783
Worst setup slack, SS (ps)           +1.17           +0.62
Worst hold slack, FF (ps)            +5.51           +4.84
==================================== =============== ===============

In both runs the worst setup paths end in the classifier's product registers
and in the upsampler's stage 4 against lane 1's stage 5 multiplier, and all of
them met after ``repair_timing``. ABC's own buffering added about 2,800
BUFx2 cells and 133 um2 and gained 0.55 ps of setup slack at placement, less
than the clock tree moves any path. The flow now maps without it and leaves
high-fanout nets to ``repair_design``, which sizes against placed loads.

The databases of these two runs were not kept. The figures above were read
from the stage logs at the time.
