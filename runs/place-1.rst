place-1: first synthesis and placement at full size
===================================================

Commit 083618a, flow variant ``base``, 8 threads. The whole design was
synthesised at the slow corner with LANES = 2 and placed on the floorplan of
the specification (factor store as a comb on the south edge, pins east; input
ring south-west; output buffer south-east; forward results on the north
edge), then repaired at the slow and fast corners.

Cell count and LANES
--------------------

The first synthesis gave 101,013 cells (16,212 of them buffers, inverters and
ties) and 17,300 um2 with the ten macros (5,267 um2). Placement and repair
brought this to 111,334 placed cells, against the plan's estimate of 51,000.
Most of the count is the rotation array (six off-diagonal cells with two
20-bit rotator pairs, pre-rotation shifters and gain correctors each) and the
two substitution units (about 15,700 cells each at LANES = 2, mostly the
per-lane work registers and the byte-split multipliers).

LANES stays at 2. It is the smallest setting that meets the throughput goal
of 192 cycles a group (the workload run measures 192.00). LANES = 1 would
remove about one lane per unit, roughly 14,000 cells, and still leave the
design near 87,000 cells, while doubling the group period to 384 cycles and
missing the carrier's 3.8 M groups/s. LANES = 3 adds cells. No setting comes
near 51,000, so the count is recorded as it is and the design is neither
padded nor cut.

Outline
-------

With 12,030 um2 of cells and 5,267 um2 of macros, 53% starting utilisation
asks for a core of about 32,600 um2. The flow uses a 3:2 core of 229.6 x
153.1 um (die 233.9 x 157.4 um); the floorplan reported 49.4% before repair
and placement ended at 53%.

Timing after detailed placement
-------------------------------

From the flow's repair log (3_5_place_dp)::

    [INFO RSZ-0094] Found 140 endpoints with setup violations.
    [INFO RSZ-0045] Inserted 16 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 243 instances: 71 up, 0 up match, 0 down, 172 VT
    tns max -38.97
    wns max -3.88
    worst slack min -15.79

The worst endpoints (scripts/report_paths.tcl)::

    u_rotation_array/column[2].row[3].below.u_offdiagonal/overflow ...        -3.88
    u_rotation_array/column[2].row[3].below.u_offdiagonal/rotator[1].lower_held[16]  -3.42
    u_back_subst/g_lane[1].u_lane/g_vector[3].g_element[1].imaginary_part[15] -2.74

The diagonal cell's micro-rotation loop closes with 4.0 ps to spare
(``column[1].shift[1]`` to ``column[1].u_diagonal/x[19]``, 1100.5 ps arrival
against 1104.5 ps required). Its adder came out of synthesis as a ripple
chain of 20 MAJ cells, about 540 ps of the path, which leaves no margin for
the clock tree and routing. The next run replaces the loop adders with an
explicit parallel-prefix adder.

Hold is not repaired before the clock tree, and the report's -15.8 ps is
with ideal clocks.

Not checked in this run: the direction-bit paths by name (the report script
stopped on a name pattern that matched nothing; fixed for the next run), scan
chains (flops are swapped, chains not stitched), clock tree, routing.
