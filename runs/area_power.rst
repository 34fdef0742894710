Area and power of release 1.3
=============================

Release 2.0 is to win back cell area and power at both levels, so this
record sets out where release 1.3 spends them. Release 1.3's partition is
release 1.2's spare-cell partition and its top is the configuration-flag top
(record *Release 1.3*). Every figure below comes from the files of the
release 1.3 run of commit ``08b884d``: the stage netlists of each level, its
sign-off report and sign-off's per-instance power, and our own timer run on
the final netlist. ``scripts/area_power.py`` made the tables, with one call
for each level::

    make area-power-release AREA_POWER_BUILD=<the release run's build folder>

The partition's stages are synthesis, the eleven layout stages of the base
layout and the spare-cell stage. The top's are synthesis, its base layout,
the segment-count ECO, the spare-cell stage and the configuration flag. The
two calls took two minutes together. ``make area-power-rev2`` runs the same
script on release 2.0's builds.

How the cells are counted
-------------------------

The script reads every stage's netlist and follows each cell's name from
stage to stage. A cell that synthesis wrote stays in the synthesized classes
(registers, clock gates and other logic) at its final master. A cell that
synthesis did not write is classed by its name, its master and the stage that
added it, as the rules in each level's table list. The clock network is traced
in the final netlist from the clock ports through buffers, inverters and clock
gates to the flops' and macros' clock pins. Fill cells are left out of every
count. Two checks hold the tables together: synthesis plus the added cells,
less the removed ones and with the remastered ones at their final masters,
gives exactly the final netlist's cells and area, and those equal sign-off's
``placed_cells`` and ``cell_area_um2``.

Power is sign-off's own, at the typical corner (1.20 V, 25 C) on the
workload test, from its ``instances.tsv``. The groups follow the cell classes,
with one estimate of our own: the part of each flop's power that its clock
pin takes. Sign-off's table holds a flop's power as one figure, so the script
times the final netlist in OpenSTA with sign-off's typical SPEF, port loads
and workload activity twice, once as annotated and once with the activity of
every flop pin but the clock set to zero (the duty kept). The internal power
that is left in the second run is the clock pin's. The first run gives the
flops the power of sign-off's table to the microwatt at both levels (13.921
and 12.799 mW), and the groups add up to sign-off's ``power_mw``.

Partition
---------

**a. Synthesized cells by unit.** Synthesis leaves most gates without a
hierarchical name (``_N_``). Such a gate goes to the unit named in its
output net, else to the unit of most of its loads, else of its drivers.

=========  ======  =========  ===========  ==========  =========  ======
unit       cells   registers  clock gates  area (um2)  % of area  macros
=========  ======  =========  ===========  ==========  =========  ======
u_bc_rx    3,649   2,516      192          136,981.8   37.4
u_scan     2,498   1,078      16           65,601.4    17.9
u_fill1    2,748   375        1            39,494.0    10.8
u_fill0    2,710   375        1            39,160.2    10.7
u_fill3    2,644   375        1            39,085.8    10.7
u_fill2    2,707   375        1            38,884.4    10.6
u_peak_tx  361     74         4            6,323.2     1.7
u_clear    28      10         0            680.4       0.2
u_reset    1       1          0            49.0        0.0
u_bank0    6       0          0            43.5        0.0        1
u_bank1    0       0          0            0.0         0.0        1
u_bank2    0       0          0            0.0         0.0        1
u_bank3    0       0          0            0.0         0.0        1
total      17,352  5,179      216          366,303.8   100.0      4
=========  ======  =========  ===========  ==========  =========  ======

**b. Cells that the layout adds.**

=========================  =====  ==========  ===============
class                      cells  area (um2)  % of final area
=========================  =====  ==========  ===============
tie cells                  1,016  7,373.7     1.4
repair buffers             3,713  25,512.3    5.0
clock buffers              1,608  19,463.1    3.8
hold buffers               1,517  12,096.6    2.4
port buffers               26     196.0       0.0
antenna diodes             2      10.9        0.0
spares                     1,000  12,555.6    2.4
other                      99     1,157.6     0.2
added in all               8,981  78,365.8    15.3
synthesized cells removed  -794   -6,633.4    -1.3
resized (area change)      114    +161.5      0.0
scan flops (area change)   5,179  +75,203.3   14.6
=========================  =====  ==========  ===============

The rules, applied in this order:

============== =================================================================
class          rule
============== =================================================================
tie cells      a tie cell that synthesis did not write and that is no spare
repair buffers a buffer or inverter off the clock network named ``rebufferN``,
               ``fanoutN``, ``load_slewN``, ``max_capN``, ``max_lengthN``,
               ``splitN`` or ``wireN`` (the router's design and timing repair)
clock buffers  a buffer, inverter or clock gate that the layout added on the
               traced clock network (``clkbuf_*``, and at the top the trunk's
               ``clock_*``)
hold buffers   a cell named ``holdN``, which only the router's hold repair writes
port buffers   a buffer named ``inputN`` or ``outputN`` (the router's port buffers)
antenna diodes a cell of LEF class ``CORE ANTENNACELL``
spares         a cell named ``spare_*``, the clusters' tie cells included
functional ECO a cell that a functional ECO stage wrote (the top's segment-count
               patch)
other          every other new cell; here only the gates that setup repair
               rebuilt (``remapN``)
resized        a synthesized cell with another master than in synthesis, other
               than a flop that became its scan twin (scan flops)
============== =================================================================

The stages, with the cells that each one added and that are still in the
final netlist:

============  =====  =======  ==========  ==========  ======================================================
stage         added  removed  remastered  area (um2)  kept in the final netlist
============  =====  =======  ==========  ==========  ======================================================
floorplan     0      0        5,179       441,478.0   -
global_place  3,662  661      124         461,467.2   repair buffers 3,064
place         1,250  259      64          469,343.5   tie cells 1,016, repair buffers 176, port buffers 26
clock         1,608  0        0           488,806.6   clock buffers 1,608
repair        1,845  504      349         499,041.6   hold buffers 1,401, repair buffers 345, other 99
global_route  246    0        61          500,845.2   repair buffers 128, hold buffers 116, antenna diodes 2
fill          0      0        0           500,845.2   -
route         0      0        0           500,845.2   -
eco           0      0        0           500,845.2   -
final         0      0        0           500,845.2   -
spares        1,000  0        0           513,400.8   spares 1,000
============  =====  =======  ==========  ==========  ======================================================

**c. Area by class**, each class with the power that sign-off gives it (a
flop's whole power here):

=========================  ======  ==========  ==============  ==========
class                      cells   area (um2)  % of cell area  power (mW)
=========================  ======  ==========  ==============  ==========
registers (synthesized)    5,179   328,921.7   64.1            13.457
other synthesized logic    11,163  99,450.9    19.4            0.503
clock gates (synthesized)  216     6,662.5     1.3             0.466
tie cells                  1,016   7,373.7     1.4             0.000
repair buffers             3,713   25,512.3    5.0             0.706
clock buffers              1,608   19,463.1    3.8             4.413
hold buffers               1,517   12,096.6    2.4             0.089
port buffers               26      196.0       0.0             0.015
antenna diodes             2       10.9        0.0             0.000
spares                     1,000   12,555.6    2.4             0.464
other                      99      1,157.6     0.2             0.006
all standard cells         25,539  513,400.8   100.0           20.119
macros                     4       385,066.5                   3.744
=========================  ======  ==========  ==============  ==========

**d. Power by group.** The clock network holds the clock buffers and gates
and the flops' clock-pin share. The unused spare flops count whole, with the
part of the leaf buffers' switching power that their pins and an even part
of each leaf's wire take.

===========================  ==========  =====
group                        power (mW)  %
===========================  ==========  =====
SRAMs                        3.744       15.7
clock network                14.491      60.7
spare flops and their clock  0.547       2.3
registers                    3.763       15.8
combinational logic          1.319       5.5
sum of the groups            23.863      100.0
sign-off's power_mw          23.863
===========================  ==========  =====

The clock network in parts:

===========================  ==========  =====
part                         power (mW)  cells
===========================  ==========  =====
clock buffers and inverters  4.330       1,608
clock gates                  0.466       216
clock pins of gated flops    1.209       3,642
clock pins of ungated flops  8.485       1,537
===========================  ==========  =====

Top
---

The top's four partitions and two stores are macros. Its power at sign-off
counts each partition with the 23.863 mW of the partition's own run, so the
partitions are a group of their own here.

**a. Synthesized cells by unit.**

===============  ======  =========  ===========  ==========  =========  ======
unit             cells   registers  clock gates  area (um2)  % of area  macros
===============  ======  =========  ===========  ==========  =========  ======
u_peak_merge     6,932   1,853      64           144,373.6   30.6
u_linker         5,465   1,878      44           127,174.9   26.9
u_fitter         8,174   918        21           116,778.4   24.7
u_ring_node      1,157   486        38           30,411.2    6.4
u_cfg_xfer       605     570        4            28,333.7    6.0
u_trk_output     287     130        0            8,994.0     1.9
u_seg_input      244     127        0            7,578.7     1.6
u_event_ctl      315     82         0            6,359.5     1.3
u_bcast          100     23         0            1,770.9     0.4
u_core_rst_sync  2       2          0            98.0        0.0
u_ring_rst_sync  2       2          0            98.0        0.0
u_store0         3       0          0            21.8        0.0        1
u_quad0          0       0          0            0.0         0.0        1
u_quad1          0       0          0            0.0         0.0        1
u_quad2          0       0          0            0.0         0.0        1
u_quad3          0       0          0            0.0         0.0        1
u_store1         0       0          0            0.0         0.0        1
total            23,286  6,071      171          471,992.6   100.0      6
===============  ======  =========  ===========  ==========  =========  ======

**b. Cells that the layout adds.** The rules are the partition's. The
segment-count ECO's 72 cells, 18 registers among them, count as the
functional ECO. Five spares are in use since the configuration flag
(``spare_c30_flop1`` holds ``config_loaded``).

=========================  ======  ==========  ===============
class                      cells   area (um2)  % of final area
=========================  ======  ==========  ===============
tie cells                  524     3,803.0     0.6
repair buffers             3,761   28,125.0    4.2
clock buffers              2,297   47,141.7    7.1
hold buffers               1,703   13,018.3    2.0
port buffers               121     881.8       0.1
antenna diodes             161     876.4       0.1
spares                     1,300   16,322.3    2.5
functional ECO             72      1,874.3     0.3
other                      116     1,056.0     0.2
added in all               10,055  113,098.8   17.0
synthesized cells removed  -931    -8,261.0    -1.2
resized (area change)      392     -43.5       -0.0
scan flops (area change)   6,071   +88,178.0   13.3
=========================  ======  ==========  ===============

===================  =====  =======  ==========  ==========  ===============================================================================
stage                added  removed  remastered  area (um2)  kept in the final netlist
===================  =====  =======  ==========  ==========  ===============================================================================
floorplan            0      0        6,071       560,114.4   -
global_place         3,709  692      500         582,934.1   repair buffers 3,018
place                1,191  556      837         588,179.5   tie cells 516, repair buffers 286, port buffers 121, other 116, hold buffers 11
clock                3,879  506      827         641,680.7   clock buffers 2,297, hold buffers 1,224, repair buffers 357
global_route         737    0        234         646,855.4   hold buffers 468, antenna diodes 161, repair buffers 100, tie cells 8
route                0      0        0           646,855.4   -
eco                  0      0        0           646,855.4   -
final                0      0        0           646,855.4   -
segment_count/patch  72     10       0           648,642.6   functional ECO 72
segment_count/eco    0      0        0           648,642.6   -
segment_count/final  0      0        0           648,642.6   -
spare_cells/eco      1,300  0        0           664,964.9   spares 1,300
spare_cells/final    0      0        0           664,964.9   -
config_flag/eco      0      0        0           664,964.9   -
config_flag/final    0      0        0           664,964.9   -
===================  =====  =======  ==========  ==========  ===============================================================================

**c. Area by class.**

=========================  ======  ===========  ==============  ==========
class                      cells   area (um2)   % of cell area  power (mW)
=========================  ======  ===========  ==============  ==========
registers (synthesized)    6,071   385,628.9    58.0            12.146
other synthesized logic    16,113  160,962.7    24.2            0.921
clock gates (synthesized)  171     5,274.5      0.8             0.311
tie cells                  524     3,803.0      0.6             0.000
repair buffers             3,761   28,125.0     4.2             0.626
clock buffers              2,297   47,141.7     7.1             6.905
hold buffers               1,703   13,018.3     2.0             0.246
port buffers               121     881.8        0.1             0.018
antenna diodes             161     876.4        0.1             0.000
spares                     1,300   16,322.3     2.5             0.606
functional ECO             72      1,874.3      0.3             0.047
other                      116     1,056.0      0.2             0.012
all standard cells         32,410  664,964.9    100.0           21.838
macros                     6       6,592,533.3                  1.106
=========================  ======  ===========  ==============  ==========

**d. Power by group.**

===========================  ==========  =====
group                        power (mW)  %
===========================  ==========  =====
SRAMs                        1.106       0.9
hardened partitions          95.453      80.6
clock network                17.269      14.6
spare flops and their clock  0.719       0.6
registers                    2.027       1.7
combinational logic          1.823       1.5
sum of the groups            118.397     100.0
sign-off's power_mw          118.397
===========================  ==========  =====

The clock network in parts:

===========================  ==========  =====
part                         power (mW)  cells
===========================  ==========  =====
clock buffers and inverters  6.787       2,297
clock gates                  0.311       171
clock pins of gated flops    0.519       4,244
clock pins of ungated flops  9.653       1,846
===========================  ==========  =====

What stands out
---------------

The largest single growth in area is not an added cell. The floorplan swaps
every flop for its scan twin (``sg13g2_sdfrbpq_1``, 63.5 um2 against
49.0 um2), which adds 75,203 um2 to the partition and 88,178 um2 to the top,
about 14% of each level's cell area. The registers then hold 64% of the
partition's cell area and 58% of the top's.

Each tie cell drives exactly one pin. Every bank has 254 of its 308 input
pins tied (the BIST ports, both bit masks, port A's data and write enable,
port B's read enable and the two delay settings), and the router's tie repair gives each of them its own cell, so
the partition holds 1,016 tie cells for its four banks (7,374 um2, 1.4% of
its cell area). It also took out 259 buffers that global placement had put
behind synthesis's two tie cells. The top has 508 tie cells at the two
stores and 16 on the partitions' ``quad_id`` nets, 8 of which drive only an
antenna diode that global routing put beside a partition pin.

Global placement's timing-driven repair is the largest source of added
cells. In the partition it added 3,662 buffers and inverters and removed
synthesis's own 661 buffers, 19,989 um2 in all, and 3,064 of those cells are
in the final netlist. At the top it added 3,709 and removed 692 (22,820 um2).
Two nets explain more than half of the repair buffers that remain: the scan
enable and the core reset, each with one load at every flop. In the final
partition 996 repair buffers hang under ``scan_en`` and 941 under the reset,
and at the top 1,092 and 1,018, where a tree of eight loads a buffer needs
about 740 and 870. The synthesized partition has 234 nets with more than
eight cell loads, the Liberty limit: 217 clocks (``core_clk`` and the 216
gated clocks), the reset (5,178 loads), the two tie nets and 14 data and
enable nets with 2,533 loads, such as the 12 bits of ``u_bc_rx.put_azimuth``
with up to 192 loads each. The top has 186 such nets, two resets with 6,071
loads among them. Trees of eight over the data and enable nets need at least
355 buffers in the partition and 86 at the top.

The partition holds 1,517 hold buffers (12,097 um2, 2.4% of its cell area,
0.09 mW): 1,401 from the repair stage and 116 from global routing. Chains
of them end mostly at the banks: 894 cells before ``B_DIN`` pins and 229
before address pins. The top holds 1,703 (13,018 um2, 2.0%, 0.25 mW): 11
from placement, 1,224 from the clock stage and 468 from global routing. They
end mostly at flops' scan inputs (544 cells) and data inputs (408) and at the
stores' ``B_DIN`` pins (350), and 491 of the top's chains are a single
buffer.

The clock network takes 60.7% of the partition's power and 75% of the top's
own power (17.3 of the 22.9 mW without the partitions). The flops' clock pins
take most of it. The partition's tree has 1,608 buffers (19,463 um2) with
1,276 leaves for 5,187 sinks, about four sinks a leaf where a leaf may hold
eight, and the buffers draw 4.33 mW. The top's tree has 2,297 buffers
(47,142 um2, 7.1% of its cell area), 1,685 of them ``sg13g2_buf_8``. Its
1,207 ``buf_8`` leaves lie mostly on gated clocks, so they draw little
(0.47 uW each) but take 28,470 um2.

The spare flops cost what the specification estimates (Spare cells,
Connections). The partition's 80 spare flops and their part of the leaves
draw 0.547 mW, 6.8 uW a flop, of which 0.083 mW is the leaves' switching
power. No clock buffer serves only spare flops, at either level, because each
spare joined an existing leaf. The top's 103 unused spare flops draw
0.719 mW.

Ungated registers dominate the clock pins' power. In the partition 1,537
flops have no clock gate above them (305 in each fill engine, 212 in
``u_bc_rx``, 76 in ``u_scan``, 18 in ``u_peak_tx``, 10 in ``u_clear`` and the
reset synchronizer's one), and their clock pins draw 8.49 mW, against
1.21 mW for the 3,642 gated flops. The synthesis register record lists the
same 1,537. At the top 1,846 flops are ungated (1,021 in ``u_peak_merge``,
376 in ``u_linker``, 130 in ``u_trk_output``, 127 in ``u_seg_input``) and
their clock pins draw 9.65 mW, against 0.52 mW for 4,244 gated flops.

Few registers repeat another one or hold a constant. The synthesized
partition has one register with a tied or self-held data input and none
with the same data, clock and reset nets as another; the top has 10 and 18.
Synthesis keeps such registers by policy.

What the figures leave open
---------------------------

- The clock-pin share is the timer's reading of the kit's Liberty. The flop
  clock pin has a table without a condition beside its conditional tables,
  and the timer adds both. On the partition's first 1,500 flops a copy of the
  Liberty without the unconditional table gives 0.466 mW of clock-pin power
  against 0.996 mW, 2.1 times less. Sign-off's ``power_mw`` is made the same
  way, so the groups here stay in sign-off's terms, and a clock pin may cost
  about half of what they show.
- The unit of a gate that synthesis left unnamed is inferred from its
  connections, so the unit table is exact for registers and clock gates and
  close for the rest.
- The spare flops' part of a shared leaf's switching power splits the leaf's
  wire evenly among its sinks. The leaf buffers' internal power is left with
  the clock network.
- The partitions' power at the top is that of the partition's own sign-off
  run, as sign-off counts it. Sign-off's activity comes from a run without
  cell delays, so glitch power is left out at both levels.
- The first timer run of the partition had not finished after 35 minutes,
  because reading a pin's activity after a change propagates every activity
  again. The script now reads every duty before it changes any, and the run
  takes under half a minute.

The script's own check was seen to fail on bad input. ``make
test-area-power`` runs it on the partition with ``instances.tsv`` cut short,
once at a line end and once inside a line, and both runs stop::

    area_power: instances.tsv lacks 39827 instances of the final netlist, such as FILLER_238_1658
    area_power: build/analysis/test/bytes/power/instances.tsv:44029: unparsed line: FILLER_31_2776 sg13g2
    test-area-power: rejects both short files as expected
