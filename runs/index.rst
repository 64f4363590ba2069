..
   ------------------------------------------------------------------
   index.rst   table of implementation runs
   ------------------------------------------------------------------

==================
kanun-seq runs
==================

The implementation runs of both levels are listed below, newest last.
Slack is setup at SS in ``func``; "ideal" means before the clock tree.
Area is the core for the partition and the die for the top.

==========  =========  ===========  =============  ========  ========  ==========  =====  ==========
Run         Level      Stage        WNS (ps)       TNS (ps)  Hold FF   Overflow    DRC    Area (um2)
==========  =========  ===========  =============  ========  ========  ==========  =====  ==========
tile-p1     tile_seq   placement    +61.7 ideal    0         not run   not run     n/a    10,776
tile-p2     tile_seq   placement    +54.2 ideal    0         not run   not run     n/a    11,462
top-p1      kanun_seq  placement    +121.5 ideal   0         not run   1,611 (GR)  n/a    69,885
top-p2      kanun_seq  placement    +130.7 ideal   0         not run   2,906 (GR)  n/a    69,984
tile-p3     tile_seq   placement    +8.6 ideal     0         not run   not run     n/a    11,484
tile-c3     tile_seq   clock tree   -1.2           -1.2      +1.3      not run     n/a    11,484
tile-g3     tile_seq   global rt    -21.9          -21.9     -19.5     0           n/a    11,484
tile-r3     tile_seq   routed       -54.9          -92.1     -18.6     0           2      11,484
top-p3      kanun_seq  placement    +137.8 ideal   0         not run   2,859 (GR)  n/a    69,984
tile-e4     tile_seq   ECO          stopped        n/a       n/a       n/a         n/a    11,484
top-a4      kanun_seq  placement    n/a            n/a       not run   82 (GR)     n/a    69,984
tile-p4     tile_seq   placement    -15.5 ideal    -39.6     not run   not run     n/a    11,484
tile-c4     tile_seq   clock tree   +37.5          0         +5.2      not run     n/a    11,484
tile-g4     tile_seq   global rt    +33.2          0         +8.3      0           n/a    11,484
tile-r4     tile_seq   routed       -5.4           -6.3      +6.1      0           1      11,484
tile-r5     tile_seq   routed       +43.1          0         +12.5     0           0      11,484
top-p5      kanun_seq  placement    +154.8 ideal   0         not run   not run     n/a    69,984
top-c5      kanun_seq  clock tree   +1.4           0         -54.5     not run     n/a    69,984
top-g5      kanun_seq  global rt    -14.5          -18.5     -38.9     0           n/a    69,984
tile-e6     tile_seq   ECO          +20.1          0         +12.5     0           0      11,484
top-r5      kanun_seq  routed       -57.0          -162.8    -7.8 TT   0           12     69,984
top-i3      kanun_seq  placement    n/a            n/a       not run   not run     n/a    69,984
tile-r7     tile_seq   routed       -6.7           -8.9      +12.5     0           0      11,484
tile-e7     tile_seq   ECO          -214.3         -8,069.7  +5.8      0           12     11,484
tile-e8     tile_seq   ECO          +39.5          0         +10.3     0           0      11,484
tile-e9     tile_seq   ECO          stopped        n/a       n/a       n/a         6,866  11,484
top-p6      kanun_seq  placement    +166.4 ideal   0         not run   not run     n/a    69,984
top-c6      kanun_seq  clock tree   +2.2           0         -38.7     not run     n/a    69,984
top-g6      kanun_seq  global rt    -7.1           -7.1      -46.0     0           n/a    69,984
top-r6      kanun_seq  routed       -21.8          -31.0     -31.9     0           0      69,984
tile-b2     tile_seq   ECO (B)      -14.1          -38.6     -2.7      0           0      11,484
tile-e10    tile_seq   ECO          +39.8          0         +10.3     0           0      11,484
tile-x2     tile_seq   ECO (trial)  n/a            n/a       n/a       0           0      11,484
top-c7      kanun_seq  clock tree   -10.5          -10.5     -72.4     not run     n/a    69,984
top-g7      kanun_seq  global rt    -2.5           -2.5      -96.4     n/a         n/a    69,984
top-c8      kanun_seq  clock tree   -8.8           -23.9     +7.9      not run     n/a    69,984
top-g8      kanun_seq  global rt    +0.1           0         +10.0     0           n/a    69,984
top-r8      kanun_seq  routed       -20.9          -66.8     -11.4     0           0      69,984
top-e8      kanun_seq  ECO          +25.0          0         +1.8      0           0      69,984
tile-b3     tile_seq   ECO (B)      +39.3          0         +9.0      0           0      11,484
tile-e11    tile_seq   ECO          +36.4          0         +10.3     0           0      11,484
tile-e12    tile_seq   ECO          stopped        n/a       n/a       n/a         0      11,484
tile-e13    tile_seq   ECO          -46.1          -98.4     +10.4     0           16     11,484
top-t9      kanun_seq  global rt    +1.4           0         +3.1      0           n/a    69,984
top-c9a     kanun_seq  clock tree   n/a            n/a       n/a       not run     n/a    69,984
top-c9b     kanun_seq  clock tree   n/a            n/a       n/a       not run     n/a    69,984
top-c9      kanun_seq  clock tree   -8.8           -24.1     +7.9      not run     n/a    69,984
top-g9      kanun_seq  global rt    +12.8          0         +10.0     0           n/a    69,984
top-r9      kanun_seq  routed       -1.3           -1.3      -0.1      0           11     69,984
tile-e14    tile_seq   ECO          +39.3          0         +9.3      0           0      11,484
tile-e15    tile_seq   ECO          +39.4          0         +10.1     0           0      11,484
top-e9      kanun_seq  ECO          +7.1           0         -0.9      0           8      69,984
top-e10     kanun_seq  ECO          +6.9           0         +9.4      0           4      69,984
top-c10     kanun_seq  reroute      +6.6           0         +10.1     0           2      69,984
top-c11     kanun_seq  reroute      +6.6           0         +9.0      0           2      69,984
top-c12     kanun_seq  reroute      +6.6           0         +10.1     0           21     69,984
tile-e16    tile_seq   ECO          +39.4          0         +11.1     0           0      11,484
tile-f1     tile_seq   ECO          +39.4          0         +12.5     0           0      11,484
top-f1      kanun_seq  global rt    +8.1           0         +4.4      0           n/a    69,984
top-f1      kanun_seq  routed       +1.5           0         -5.3      0           0      69,984
top-f1      kanun_seq  ECO, final   +6.7           0         +5.2      0           0      69,984
tile-b4     tile_seq   ECO (B)      +34.1          0         +12.4     0           0      11,484
tile-b5     tile_seq   ECO (B)      n/a            n/a       n/a       0           8      11,484
tile-b6     tile_seq   ECO (B)      +14.2          0         +12.3     0           0      11,484
tile-b7     tile_seq   ECO (B)      +14.1          0         +12.3     0           0      11,484
tile-m1     tile_seq   ECO          +13.9          0         +12.1     0           0      11,484
tile-b8     tile_seq   ECO (B)      +23.1          0         +10.6     0           0      11,484
top-m1      kanun_seq  routed       -5.5           -23.9     -10.9     0           0      69,984
top-m1      kanun_seq  ECO round 1  -26.9          -271.8    -0.7      0           n/a    69,984
top-m1      kanun_seq  ECO round 2  n/a            n/a       n/a       0           676    69,984
top-m1      kanun_seq  reroute      n/a            n/a       n/a       0           0      69,984
top-m1      kanun_seq  final        +20.3          0         +3.3      0           0      69,984
tile-h1     tile_seq   final        +23.3          0         +9.8      0           4      11,476
tile-b9     tile_seq   ECO (B)      stopped        n/a       n/a       n/a         n/a    11,476
top-h1      kanun_seq  global rt    -239.7         -13,960   -24.7     0           n/a    69,984
tile-h2     tile_seq   final        +23.3          0         +9.8      0           0      11,476
tile-i1     tile_seq   final        +39.5          0         +11.0     0           0      11,476
top-i1      kanun_seq  clock tree   -70.7          -186.5    +7.1      not run     n/a    69,984
top-i1      kanun_seq  global rt    +1.9           0         +7.9      0           n/a    69,984
top-i1      kanun_seq  routed       -37.1          -541.9    -7.3      0           0      69,984
tile-b10    tile_seq   ECO (B)      +39.1          0         +11.0     0           0      11,476
top-i2      kanun_seq  clock tree   -24.6          -43.2     +7.6      not run     n/a    69,984
top-i2      kanun_seq  global rt    -19.4          -94.3     +1.3      0           n/a    69,984
top-i2      kanun_seq  routed       -40.7          -236.0    -13.2     0           0      69,984
top-i2      kanun_seq  ECO round 1  -33.1          -138.0    +3.1      0           798    69,984
top-i2      kanun_seq  ECO round 2  n/a            n/a       n/a       0           642    69,984
top-i2      kanun_seq  reroute      n/a            n/a       n/a       0           0      69,984
top-i2      kanun_seq  final        +29.9          0         +5.5      0           0      69,952
top-i4      kanun_seq  port regs    -31.0          -55.2     +8.7      0           654    69,952
top-i4      kanun_seq  reroute      n/a            n/a       n/a       0           0      69,952
top-i4      kanun_seq  final        +14.7          0         +3.6      0           0      69,952
tile-j1     tile_seq   final        +39.5          0         +11.0     0           0      11,476
top-j1      kanun_seq  clock tree   -59.1          -128.5    +7.6      not run     n/a    69,952
top-j1      kanun_seq  global rt    -103.1         -1,091.7  +10.0     0           n/a    69,952
top-k1      kanun_seq  clock tree   -2.9           -2.9      +7.6      not run     n/a    69,952
top-k1      kanun_seq  global rt    +0.6           0         +9.7      0           n/a    69,952
top-k1      kanun_seq  routed       -44.7          -268.5    -12.4     0           0      69,952
tile-b11    tile_seq   ECO (B)      +39.1          0         +11.0     0           0      11,476
==========  =========  ===========  =============  ========  ========  ==========  =====  ==========

The records of the runs that decided something are listed below.

=========================  ===================================================
Record                     Runs
=========================  ===================================================
``tile_seq-trial.rst``     tile-p1, tile-p2: window depth, outline, worst path
``kanun_seq-trial.rst``    top-p1 to top-p3: floorplan, worst paths, tile pins
``function-slang.rst``     fn-m1 to fn-m5: mutation check on the design as read
``tile_seq-p3.rst``        tile-p3, tile-c3, tile-g3: 1.6:1 partition
``tile_seq-r3.rst``        tile-r3, tile-e4: routed partition, sign-off run, ECO attempt
``tile_seq-r4.rst``        tile-p4 to tile-e6: clock tree rework, swap and slew ECOs, sign-off
``kanun_seq-r5.rst``       top-a4, top-p5 to top-r5: tile pin fields, routed top
``kanun_seq-ir.rst``       top-i0 to top-i3: top grid over the partitions
``kanun_seq-entries.rst``  structure and crossing entries, flat reference
``tile_seq-r7.rst``        tile-r7 to tile-e9: ECO rounds on the partition
``kanun_seq-r6.rst``       top-p6 to top-r6: new grid, abstract, clock slew
``tile_seq-b.rst``         tile-b1, tile-b2: stepping B ECO of the partition
``tile_seq-e10.rst``       tile-e10, tile-x1, tile-x2, tile-e11: slew of the ECO buffers
``kanun_seq-r8.rst``       top-c7 to top-e8: tree slew repair, one ECO round, sign-off
``tile_seq-b3.rst``        tile-b3: stepping B with a kept refusal module, timing repair
``own-checks.rst``         the project's own checks on bad inputs
``tile_seq-e13.rst``       tile-e12, tile-e13: repeater chains in the ECO rounds
``kanun_seq-r9.rst``       top-t9 to top-e10: tile pin slots, SRAM straps, ECO rounds, sign-off
``tile_seq-e14.rst``       tile-e14, tile-e15: a fourth ECO round on the partition
``kanun_seq-c10.rst``      top-c10 to top-c12: reroute at u_tile2's pin corner
``tile_seq-e16.rst``       tile-e16, tile-e17: long-net buffers around the macro row
``build-f1.rst``           tile-f1, top-f1, tile-b4 to tile-b7: both levels and stepping B from an empty build folder
``build-g1.rst``           tile-m1, tile-b8, top-m1: make signoff from a clean checkout, release 1.0
``build-h1.rst``           tile-h1, tile-h2, tile-b9, top-h1: layout of the repaired RTL from an empty build folder
``build-i1.rst``           tile-i1, top-i1, top-i2, top-i4, tile-b10: clock trees of both levels, repaired RTL, port registers, make signoff
``build-j1.rst``           tile-j1, top-j1, top-k1, tile-b11: make signoff from an empty build folder, power-on bench runs, top tree and global route repaired
=========================  ===================================================
