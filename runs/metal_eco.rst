Metal-only ECO: the stage on scratch changes
============================================

Once the base layers of release 1.2 are taped out, a fix can change wires
and vias only, so its logic must come from the spare cells that 1.2 adds to
the routed partition and top. The stage in ``eco/metal_only/`` makes such a
fix from an RTL patch. These runs prove it on one scratch change at each
level. Neither change is meant for a release, and neither scratch layout
was signed off beyond sign-off's ``frozen`` and ``equiv`` checks.

How the stage works
-------------------

The stage takes the same first steps as the segment-count ECO
(``segment_count_eco.rst``). It copies the sources, applies the patch (at
the top after the segment-count patches, since release 1.1's function is
the base), synthesizes the copy with the level's released settings and
compares it register by register with the level's released netlist. This
gives the new registers and the registers whose next state changed.

The mapping step (``flow/eco/map_spares.py``) then takes the fan-in cone of
each of those registers from the patched netlist, as ``patch_cones.py``
does, but it ends a cone at every net that the routed 1.2 layout already
has. Such nets are found by simulation. Every net of both netlists gets a
signature of 8,192 random patterns from the cells' Liberty functions, in
which registers, ports and macro outputs are variables named as in both
netlists, and a support (the sources it depends on through the cells). A
net of the cone is taken from the layout where the layout has a net with
the same signature and the same support, and copied otherwise. Each
copied gate and new flop then goes onto the free spare of the same
function (drive strength aside) nearest to the layout cells it connects
to. A plain ``sg13g2_dfrbpq_1`` goes onto a spare ``sg13g2_sdfrbpq_1``, whose
scan pins stay tied low, and keeps the spare's clock leaf where its clock is
``core_clk``. Its reset joins the tree net of the nearest register that
shares its reset in the patched netlist, among those with room under the
fanout limit of 8. Where the change would put a ninth load on a layout net,
a spare buffer takes the change's loads and one load of that net moves
behind it, a scan input where there is one. When no free spare of a
function is left, the step stops and names the gate.

The layout step (``eco/metal_only/layout.tcl``) reads the 1.2 routed
database and starts an incremental global route. The edit list takes each
spare, lifts its ``dont_touch``, disconnects its inputs from their tie nets
and connects its pins. The step then destroys the wires of exactly the nets
whose pins changed, ends the incremental global route and runs the
detailed router. It stops on a router violation, an antenna violation (a
diode would be a new cell), or any cell added, removed, moved or changed,
fill included. The tie nets keep their ``dont_touch``. The level's released
final stage then writes the DEF, netlist and parasitics, and ``ends.tcl``
reports the slack at the change's own ends on that extraction.

``make test-metal_eco`` runs both scratch changes and sign-off's ``frozen``
and ``equiv`` checks on each, on a configuration derived from the level's
1.2 configuration by ``scratch_signoff.py``. It replaces ``files.synth`` with
the scratch netlist, ``files.def`` with the final DEF, and the ``[frozen]``
table with one whose start is the 1.2 final DEF and whose ``keep`` holds
``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``. The script reads the result back and fails
if anything else differs from the base.

The scratch changes
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - change
     - new register
     - changed registers
   * - partition
     - bit 0 of the ready word carries a new register that holds the XOR of
       ``pk_data[0]`` and ``pk_data[1]``
     - ``u_peak_tx.ready_tag``
     - the four queue entries' ``value[0]``
   * - top
     - trailer bit 9 (0 until now) carries a new register that holds the
       XOR of the linker's ``event_number[0]`` and ``bank_loaded[0]``
     - ``u_linker.trailer_tag``
     - ``u_fitter.record_bits[9]``

Synthesis builds the partition's tag as one XOR and its entries' new next
state as an O21AI and a NAND2, and the top's tag as one XOR and its record
bit as a MUX2. A first version of the partition's tag took the XOR of the
queue pointers, which synthesis built as an XNOR of one pointer and the
other's inverse. No spare has that function, so that patch is kept as
``no_spare_hough_quadrant.patch`` for the stage's test.

.. list-table:: Spares used
   :header-rows: 1

   * - level
     - spare
     - takes
     - from the mean of its neighbours
   * - partition
     - ``spare_c05_flop0``
     - ``u_peak_tx.ready_tag``
     - 73.7 um
   * - partition
     - ``spare_c07_xor0``
     - the tag's XOR
     - 86.9 um
   * - partition
     - ``spare_c02_oai0``
     - the entries' next state
     - 142.8 um
   * - partition
     - ``spare_c02_nand0``
     - the tag's NAND2 with ``ready_pending``
     - 125.7 um
   * - partition
     - ``spare_c10_buf0``
     - a buffer of ``ready_pending``
     - 143.1 um
   * - top
     - ``spare_c29_flop0``
     - ``u_linker.trailer_tag``
     - 78.0 um
   * - top
     - ``spare_c29_xor0``
     - the tag's XOR
     - 42.2 um
   * - top
     - ``spare_c33_mux0``
     - the record bit's next state
     - 88.1 um

``ready_pending`` already drove eight loads, so the partition's two new
loads on it went through the spare buffer, and the scan input of
``u_scan.centre[0]`` moved behind that buffer to keep the net at eight. The
partition's cone joins the pin registers at the east end with the queue
and ``ready_pending`` in the west, so its spares lie between x = 497 um and
x = 1,498 um. The partition used 5 of its 680 spare cells and the top 3 of
its 884.

Nets routed again
-----------------

The partition touched 19 nets and the top 15: the new nets, the nets that
gained or lost a pin, and the tie nets that the used spares left. A
comparison of the NETS and SPECIALNETS sections of each final DEF with the
1.2 one found exactly these nets different, so the router moved no other
wire. The old next-state nets of the changed registers (``net2874`` at the
partition, ``_03915_`` at the top) keep their drivers and lose every load.
So does the partition's tie net ``spare_c02_low3``.

.. code-block:: text

   partition: _01694_ eco_mo_net_1 to eco_mo_net_5 net1271 net1272 net2874 net5490 spare_c02_low1
              spare_c02_low2 spare_c02_low3 spare_c05_high spare_c05_low0 spare_c07_low1
              spare_c07_low2 spare_c10_low2 u_peak_tx.ready_pending
   top:       _03915_ eco_mo_net_1 to eco_mo_net_3 net3212 net6123 spare_c29_high spare_c29_low0
              spare_c29_low1 spare_c29_low2 spare_c33_low0 spare_c33_low1 u_linker.bank_loaded\[0\]
              u_linker.event_number\[0\] u_linker.fit_y\[9\]

The router reported 0 violations and 0 antenna violations at both levels.

Timing
------

The worst slack of each level stays as in 1.2, from the final stages'
reports in func (extracted, capacitance scaled 1.12 at slow and 0.88 at
fast):

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - setup WNS, 1.2
     - setup WNS, after
     - hold WNS, 1.2
     - hold WNS, after
   * - partition
     - slow
     - +1.098 ns
     - +1.098 ns
     - +0.215 ns
     - +0.215 ns
   * - partition
     - fast
     - +2.106 ns
     - +2.106 ns
     - +0.069 ns
     - +0.069 ns
   * - top
     - slow
     - +0.838 ns
     - +0.838 ns
     - +0.182 ns
     - +0.182 ns
   * - top
     - fast
     - +2.960 ns
     - +2.960 ns
     - +0.059 ns
     - +0.060 ns

The change's own ends (``reports/metal_eco.ends.rpt``) have at least
1.622 ns of setup slack at slow (the queue entries, whose path from the pin
registers crosses about 1,000 um) and at least 0.324 ns of hold slack at
fast (the top's new flop).

Sign-off
--------

``make test-metal_eco`` ran on commit ``a3b4ab8`` with ``build/metal_eco``
empty, against the 1.2 databases whose final DEFs have these checksums::

    0a9e131ff2e6a6420f0a6418815b0c16e486a49a7251f88e0539e80642d167a7  spare_cells/hough_quadrant/final/hough_quadrant.def
    6f11e39e0a5f3746989a878d223d3ff5908c80fdec99ebdf68b0526cf95a530a  spare_cells/track_finder/final/track_finder.def

The Makefile did not include ``eco/metal_only/metal_only.mk`` yet, so the
run named both files (``make -f Makefile -f eco/metal_only/metal_only.mk``)
and held the 1.2 databases and views as they were with ``-o``. It printed:

.. code-block:: text

   partition:
   PASS  equiv        6 of 6 items passed, 41 s
   PASS  frozen       7 of 7 items passed, 64 s
   top:
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  frozen       7 of 7 items passed, 75 s
   map_spares: no spare has the function xnor2 of gate _24266_ (sg13g2_xnor2_1)
   test-metal_eco: the mapping refuses a gate that no spare has, as expected
   map_spares: every one of the 40 xor2 spares is used, none is left for gate _24097_ (sg13g2_xor2_1)
   test-metal_eco: the mapping refuses a change when every spare of a function is taken, as expected

``frozen`` counted 0 cells added, removed, resized or moved, and 19 and 15
nets rerouted. The whole target took 242 s with 4 threads. The layout and
final stages took 4 to 6 s each, and the two sign-off runs most of the
rest. The second refusal runs the partition's scratch change on
a copy of the 1.2 netlist in which every XOR spare drives a net.

An earlier run of the two checks on the partition, on a configuration
written the same way from the released partition's, failed ``equiv``::

    fail registers: 4 of 5180 registers' next states differ from the synthesised netlist:
    u_peak_tx.g_entry[0].value[0], ...

The mapping had then matched nets by signature alone, and it took the
layout net ``_01756_`` for ``ready_pending``. That net is ``ready_pending``
or'ed with the condition that all 32 ``flags_hit`` bits are zero, which no
uniform random pattern meets. The mapping now also requires equal support,
and its patterns include blocks in which a source is 1 with a chance of
1/8, 7/8 and 1/64. A match is still a candidate and not a proof, so the
``equiv`` check stays the judge of every mapped change.

Not tried
---------

- A new register on a clock other than ``core_clk`` or behind a clock gate
  (the mapping joins it to a sibling's leaf), a changed output port, and a
  spare input tied high all have code paths that no scratch change used.
- A second change on a layout that already used spares. The mapping takes
  a spare as free only while its outputs drive nothing, which the second
  refusal relies on, but no chain of two changes ran.
- Synthesis is not steered towards the spare functions. A change whose
  cone synthesizes to other cells is refused, and its RTL must be written
  again (as with the XNOR above).
- The new flops are in no scan chain, as the spare flops are not, so their
  logic is not covered by scan. The moved scan input of
  ``u_scan.centre[0]`` was timed only by ``ends.tcl``.
- Only ``frozen`` and ``equiv`` ran on the scratch layouts. DRC, LVS,
  antennas, slack and electrical checks of sign-off, the GDS merge and the
  own checks did not.

Rerun on the final 1.2 layouts
------------------------------

The runs above used the first 1.2 layouts, whose clusters shared four tie
cells. Each spare now has a tie cell of its own (``spare_cells.rst``), so
the stage ran again, through ``make test-metal_eco`` from the Makefile, on
commit ``9984e68`` with the scratch sign-off recipe fixed (``7af807d``). The
top used the same three spares. The partition's flop and NAND2 moved to
another cluster (``spare_c12_flop1``, ``spare_c10_nand1``), since the
legalized places of the clusters changed. Both levels passed again:

============  ==========================================  =============  ======  ======
level         spares used                                 nets rerouted  frozen  equiv
============  ==========================================  =============  ======  ======
partition     c12 flop1, c07 xor0, c02 oai0, c10 nand1,   17             7 of 7  6 of 6
              c10 buf0
top           c29 flop0, c29 xor0, c33 mux0               13             7 of 7  6 of 6
============  ==========================================  =============  ======  ======

Frozen counted no cell added, removed, moved or resized at either level.
The two refusals (no XNOR spare, every XOR spare taken) gave the same
messages. The whole target took about five minutes beside a sign-off run.

Release 1.3: functions without a spare, scan stitch and a second fix
--------------------------------------------------------------------

The configuration flag of release 1.3 is the first real change made with
the stage. Its cone holds an ``sg13g2_a21o_1``, a function that no spare
has, and the mapping stopped with::

   map_spares: no spare has the function a21o of gate _31893_ (sg13g2_a21o_1)

The mapping now builds such a gate from spare functions by a fixed rule,
applied again to any part whose function no spare has either. The rules
cover every approved combinational function that synthesis uses at the
partition and the top and that no spare has:

============  ==============================  ======
function      built as                        spares
============  ==============================  ======
``a21o``      ``inv(a21oi(A1,A2,B1))``        2
``and2``      ``inv(nand2(A,B))``             2
``and3``      ``nor2(nand2(A,B),inv(C))``     3
``nand2b``    ``nand2(inv(A_N),B)``           2
``nand3``     ``nand2(inv(nand2(A,B)),C)``    3
``nand3b``    ``inv(nor2(nand2(B,C),A_N))``   3
``nor2b``     ``nor2(A,inv(B_N))``            2
``nor3``      ``nor2(inv(nor2(A,B)),C)``      3
``or2``       ``inv(nor2(A,B))``              2
``or3``       ``nand2(nor2(A,B),inv(C))``     3
``xnor2``     ``inv(xor2(A,B))``              2
============  ==============================  ======

Every run checks each rule against the Liberty functions of its parts over
all input values, and checks that each input of the gate and each part but
the last feeds exactly one part. A function with no rule (a four-input NAND,
say) is refused with the old message and the words "and no rule builds it
from the spares' functions". The edit list's comment and the new ``part``
column of ``map/spares.tsv`` name the part that each spare takes, so the
flag's a21o shows up as two rows for ``_31893_``, one with
``a21oi(A1,A2,B1)`` and one with ``inv(a21oi(A1,A2,B1))``.

Scan stitch
~~~~~~~~~~~

A new flop no longer stays out of scan. The mapping reads the layout's
chain links, from each register whose Q feeds another flop's ``SCD``
directly to that flop (a register behind a hold buffer is no place to
join). The new flop goes in after the nearest such register on the same
clock root (``core_clk`` or ``ring_clk``, traced through buffers and clock
gates). Its ``SCD`` takes that register's Q net, the successor's ``SCD``
moves to the new flop's Q, and its ``SCE`` joins the enable net of the
nearest flop within 50 um whose net has room under the fanout limit of 8.
Only where none has room does a spare ``buf_2`` take a load off the nearest
one's net. A net that loses a pin is routed again whole, which the layout
step allows only for nets that stay on Metal1 to Metal3, so the register
before the new flop must have its Q net there (``--layers``). The stitch is
printed, written as ``metal_eco_connect`` lines under "Scan chains" in the
edit list, and reported in the columns ``scan_previous``, ``scan_next``,
``scan_enable``, ``hop_in_um`` and ``hop_out_um``. The new flop's reset
still joins the reset net of the nearest register that shares it.

.. list-table::
   :header-rows: 1

   * - change
     - new flop
     - after
     - ahead of
     - enable
     - hops
     - hop before
   * - configuration flag
     - ``spare_c30_flop1``
     - ``u_cfg_xfer.u_holding.window[13]``
     - ``u_cfg_xfer.u_holding.window[54]``
     - ``net1100``
     - 21.4 um, 38.2 um
     - 16.8 um
   * - top scratch change
     - ``spare_c33_flop0``
     - ``u_linker.fit_y[47]``
     - ``u_linker.fit_y[46]``
     - ``net859``
     - 21.1 um, 23.9 um
     - 4.7 um
   * - second fix
     - ``spare_c33_flop0``
     - ``u_linker.fit_y[47]``
     - ``u_linker.fit_y[46]``
     - ``net859``
     - 21.1 um, 23.9 um
     - 4.7 um

Without ``--layers`` the top's scratch flop had gone in after
``u_fitter.record_bits[43]``, whose Q net reaches Metal5.

A second change on a changed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 1.3 top the flag's register ``u_linker.config_loaded`` is the
instance ``spare_c30_flop1``, so a later change that reads it found no
layout net for it. The mapping now reads the registers that the earlier
change put on spare flops from that change's report, ``map/spares.tsv`` in
the start folder (or ``--earlier``). It also skips the earlier change's net
names (``eco_mo_net_1`` to ``_5``), and reports in ``nearer_taken`` the
spares of the same function that an earlier change took and that lie
nearer than the one it chose.

The second fix (``scratch_config_flag.patch``, target
``metal_eco-config-flag-fix``) reports the flag one cycle late in trailer
bit 10. It needs a spare flop and a MUX2, as the flag did:

===================  ============================  ============  =========================
spare                takes                         from mean     taken spare passed over
===================  ============================  ============  =========================
``spare_c33_flop0``  ``u_linker.config_late``      57.2 um
``spare_c37_mux0``   record bit 10's next state    153.2 um      ``spare_c33_mux0`` (flag)
===================  ============================  ============  =========================

The layout step touched 12 nets and kept the wire of the reset net
``net3031`` with one tap. Sign-off's two checks on
``signoff/track_finder_config_flag.toml`` passed::

   PASS  equiv        6 of 6 items passed, 77 s
   PASS  frozen       13 of 13 items passed, 101 s

==========  =================  ===================  =================  ===================
corner      setup WNS, 1.3     setup WNS, after     hold WNS, 1.3      hold WNS, after
==========  =================  ===================  =================  ===================
slow        +0.839 ns          +0.839 ns            +0.190 ns          +0.152 ns
fast        +2.960 ns          +2.960 ns            +0.060 ns          +0.039 ns
==========  =================  ===================  =================  ===================

The change's own ends have at least 3.786 ns of setup slack and 0.178 ns
of hold slack (the new flop's ``SCD`` at fast) in func and shift mode. A
first version of the fix used bit 9, whose record mux reads
``u_linker.fit_y[9]`` on Metal5. The layout step kept that wire and tapped
it at ``_20958_/B``, 138.5 um away, and the router left one Metal1 short
at the tap's anchor, so the fix moved to bit 10.

The test
~~~~~~~~

The partition's scratch change can no longer be made. Its two new loads on
``u_peak_tx.ready_pending`` need a load of that full net to move behind a
spare buffer, and the net reaches Metal4, so the layout step refused it::

   metal_eco: u_peak_tx.ready_pending loses {u_scan.centre\[0\]$_DFFE_PP0P_/SCD}, and its wire reaches above Metal3

The mapping now takes another net of the same function or a buffer on a
net that may lose a load, and refuses otherwise, and the test expects that
refusal. The XNOR change reads the same net, so its two checks are run on
the mapping alone with every layer allowed. The refusals of taken XOR
spares, a missing chain link and a full scan enable moved to the top's
scratch change.

``make test-metal_eco`` ran with the 1.3 top's synthesis, edit list and
final database held as they were (``-o``) and took 8 min 1 s with 4
threads beside other runs. Both layouts passed ``equiv`` (6 of 6) and
``frozen`` (13 of 13), and the test printed:

.. code-block:: text

   map_spares: the rule for or3 is wrong at A=1, B=0, C=0
   map_spares: layout net u_peak_tx.ready_pending is at the fanout limit of 8 and routed above the
               change's layers, and no other net of its function can take a load
   test-metal_eco: XNOR _24266_ on an XOR and an inverter
   map_spares: no spare has the function nand4 of gate _24266_ (sg13g2_nand4_1), and no rule builds
               it from the spares' functions
   map_spares: every one of the 50 xor2 spares is used, none is left for gate _32602_ (sg13g2_xor2_1)
   map_spares: no register on the core_clk clock feeds a scan input directly on a net that the change
               may route again, so new register u_linker.trailer_tag$_DFF_PP0_ joins no scan chain
   map_spares: no scan enable net that the change may route again is left for new register
               u_linker.trailer_tag$_DFF_PP0_
   test-metal_eco: spare_c37_mux0 taken, spare_c33_mux0 of the flag passed over

The two checks on the second fix's report were seen to fail once by hand:
the overlap check on the flag's own report, and the passed-over check on
the flag's mapping on the 1.2 top, where no spare was taken.

Not checked
~~~~~~~~~~~

- Of the rules, only ``a21o`` (the flag, through sign-off) and ``xnor2``
  (the mapping alone) ran on a real change.
- No change needed a spare buffer on a scan enable net, so that path ran
  only as the refusal in the test.
- The chain trace of the own checks and sign-off's scan checks did not run
  on the stitched scratch layouts. The new hops were timed only by
  ``ends.tcl``.
- Only the start folder's own report is read, so a third change on the
  second fix's layout would not know the flag's register.
- The path behind the second fix's lower hold WNS (0.060 ns to 0.039 ns at
  fast) was not looked up.
- The partition has no scratch change that the Metal1 to Metal3 layout step
  can make.

Release 2.0's top: a tap made again from the next anchor
--------------------------------------------------------

The second fix of release 1.3 (the flag one cycle late in trailer bit 10)
is also made on release 2.0's top (``make metal_eco-rev2-fix-signoff``).
The 2.0 top was rebuilt twice with new clock balances while we worked, so
the fix ran on three starts::

   010ae0371f754a2301019ac9959414674b5fab1075085f29694af425a711d328  track_finder_rev2/final/track_finder.def, first
   665cf11974f6bcdfc0cef5b61c09d3a8de264bf7deacbdd3641e66ff290905c8  track_finder_rev2/final/track_finder.def, second
   8f6e16353c4be322d39d60a7a69d8c3211c4ee60cba20b6f013fed9205592487  track_finder_rev2/final/track_finder.def, third

On the first one the mapping took ``spare_c33_flop0`` and
``spare_c33_mux0`` as on 1.3, but the layout step stopped at its router
check::

   metal_eco: tap u_linker.fit_y\[10\]_tap1 reaches its anchor's old Via1 beside it
   violation type: Metal Spacing
           srcs: net:VDD net:u_linker.fit_y\[10\]
           bbox = (3428.3500, 1363.6350) - (3428.4950, 1363.8450) on Layer Metal1

The mux's ``A1`` joins ``u_linker.fit_y[10]``, whose wire reaches Metal4, so
the net keeps its wire and the new pin gets a tap. The nearest anchor was
the driver's own ``Q`` (an ``sdfrbpq_1``), whose old Via1 at
(3428.64, 1362.06) um lies on the track grid. The old wire leaves that Via1
southwards on Metal2. That Metal2 is held with the net, which to the router
is another net than the tap, so the one Metal2 track over ``Q`` could not
reach the old Via1 without touching it. The router put the tap's Via1 four
tracks higher, at y = 1363.74 um, on the narrow upper part of ``Q``, where
the Via1's Metal1 pad ends 0.145 um from the cell's own VDD finger and
Metal1 needs 0.18 um. The router's own route already ended with that
marker. Whether an anchor is safe depends on the cell's shapes and on the
way the old wire leaves its Via1, which the plan does not see, so we now
let the check decide and try the next anchor.

The layout step reads the markers of its whole-layout check. Where every
marker touches the shapes of a merged tap, each such tap is taken out of
its net's wire again (the paths it added are dropped, which gives back the
old wire) and made from the next anchor of its list. That list holds the
net's pins whose old Via1 is on the grid, nearest first, and then the
others. The new tap is routed alone with every other wire held, and the
check runs again, for at most three routes (``tap_routes`` in the stage's
settings). A marker that touches no tap, a tap with no anchor left or a
third failed route stops the stage as before, and each failed check keeps
its report as ``metal_eco.checked.routeN.drc.rpt``. Nothing changes while
the first check passes, so every layout that passed before comes out the
same. A spare that an earlier change took keeps ``dont_touch`` and can
still be an anchor, since its pin is only lent to the tap and given back to
the same net.

.. list-table::
   :header-rows: 1

   * - run
     - first route
     - tap made again from
     - result
   * - second fix, first 2.0 top
     - 1 marker, VDD to the tap at ``u_linker.fit_y[10]/Q``
     - ``u_linker.fit_count4/SCD``, 111.9 um
     - check clean, ``equiv`` 6 of 6, ``frozen`` 13 of 13, ``routing`` 6 of 6
   * - second fix, second 2.0 top
     - clean, tap from ``u_linker.fit_y[9]/SCD``, 65.5 um
     - (none)
     - ``equiv`` 6 of 6, ``frozen`` 13 of 13, ``routing`` 6 of 6
   * - second fix, third 2.0 top
     - clean, tap from ``u_linker.fit_y[9]/SCD``, 65.5 um
     - (none)
     - ``equiv`` 6 of 6, ``frozen`` 13 of 13, ``routing`` 6 of 6
   * - second fix in bit 9, 1.3 top (scratch)
     - 1 short at ``_20958_/B``
     - ``spare_c33_mux0/A0`` (the flag's mux), 171.1 um
     - check clean, ``equiv`` 6 of 6, ``frozen`` 13 of 13, ``routing`` 6 of 6

Each run rerouted 12 nets with no cell added, removed, moved or resized.
Sign-off's ``routing`` check ran on each layout as a run of its own
(``--only routing``) beside the target's ``frozen`` and ``equiv``.
On the two rebuilt tops the new path does not run. There the scan stitch
goes ahead of ``u_cfg_xfer.u_applied.slope[23]``. On the third top, the
last one we had, the final stage gives setup WNS +0.768 ns at slow
(start +0.767 ns) and hold WNS +0.048 ns at fast (start +0.048 ns), and
the change's own ends have at least 3.650 ns of setup slack and 0.196 ns
of hold slack. The final DEF of that run has the checksum
``99e4847b38a98928c22ff34dcc392aa637735702a8da0f8cd4b3eb7912329cf7``.

The bit-9 variant is the first version of 1.3's second fix, which had been
moved to bit 10 because its tap on ``u_linker.fit_y[9]`` left a Metal1
short at its anchor. It ran from a make file outside the repository.

The results of release 1.3 stay as they were. The layout and final steps,
run with the new scripts into scratch copies over the 1.3 mappings, gave
the recorded DEFs exactly::

   41bde3f5e5c2673ba7f343f9537b3ad0570a206e19388d8a6dabf5ce78463b53  config_flag/final/track_finder.def
   145823e036721cafb5a8e65d4869cd9f1f63d593cf7d6972d6f035f3e019e5c0  metal_eco/config_flag_fix/final/track_finder.def

Not checked
~~~~~~~~~~~

- ``make test-metal_eco`` did not run again, and none of its cases makes a
  tap again. The bit-9 variant was run by hand.
- A third route ran once, forced by a made-up marker in a copy of the
  layout step on the first 2.0 top. The router routed the third tap, from
  ``_22277_/B_N``, which left a Metal2 spacing marker, and the stage
  stopped as it should. That copy predates the last changes to the
  scripts, and the first 2.0 top's run predates the lent anchors, which it
  did not need.
- A net with two taps of which one is made again was tried only in a
  script on the 2.0 top's DEF outside the flow. The later tap's paths were
  kept and the old wire came back shape for shape.
- A tap made again can be far longer than the first. Before spares of an
  earlier change could be anchors, the bit-9 case's next anchor was
  ``rebuffer4562/A``, 1,031.6 um away. Nothing bounds that length, and only
  the ends' slack report shows its effect.
- Sign-off checks other than ``frozen``, ``equiv`` and ``routing`` did not
  run on these layouts.
