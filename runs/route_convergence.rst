Detailed routing convergence
============================

The first routing trial (Clock tree and routing trial) stopped at about 2,700
router markers, mostly M5 end-of-line keep-outs and shorts. We first took
the clock leaf nets for the cause and reran the trial on the same clock-tree
database (frame memory pins still unhooked, 8 threads, no repair at global
route) with the leaf nets free below M5. The global router already treats
leaf nets so, and the guides and the total wire length (401,937 um) came out
the same:

====== ============ ============ =========
Pass   First trial  Second trial Time
====== ============ ============ =========
0      16,106       16,443       9:10
1       4,187        4,103       10:43
2       3,438        3,570       4:53
3       2,774        2,832       4:08
4       2,709        2,703       1:16
5       2,705        2,678       1:11
6                    2,653       1:38
7                    2,642       1:45
====== ============ ============ =========

Sorting the markers of pass 7 by place and net showed the real cause. All
2,642 lie within 1 um of the pin edge of three lane tables
(``u_lane0.g_table[1]`` 1,214, ``u_lane1.g_table[0]`` 736,
``u_lane1.g_table[1]`` 692), and none involves a clock leaf net. These were
the only upright memories whose origin (49.14, 28.35 and 17.01 um) is not a
multiple of the 48 nm M4 pitch, so every one of their 24 nm pins sat 12 to 18
nm off the M4 tracks. The twelve upright memories on the grid had no marker.

The floorplan now puts every upright memory's origin on a multiple of 2.16
um from the die origin, which is both a row and an M4 pitch multiple, and
rounds the lane tables' pitch up to that step. All fifteen upright memories
now sit on the M4 grid (checked on the placed database), the floorplan check
passes, and placement at SS improved from -6.3 to +1.2 ps with ideal clocks
(hold +7.9 ps at FF, 64,665 placed cells, 98.5% RVT). A routing run that
confirms the markers are gone still waits for the frame memory finding.
