Release 1.1
===========

Release 1.1 is commit ``6cffc29``. It adds the event's accepted segment
count to the trailer word as a functional ECO on release 1.0's routed top
(``segment_count_eco.rst`` has the bring-up). On a clean checkout of that
commit with ``build/`` empty and an empty ``HOME``, one command ran::

    make signoff RELEASE=1 SIGNOFF_CORES=8 && make handoff test-handoff

It started at 01:47:22 and ended at 02:43:37 (3,375 s in all). The
sign-off command was version 1.6d, with its release bars at every level.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - result
   * - partition synthesis, layout, GDS and views
     - 01:47
     - every netlist on the approved list; the GDS merged once
   * - partition sign-off, release bars
     - 01:48
     - **SIGNOFF PASS**, 30 checks, ``record`` 15 of 15
   * - released top: synthesis, layout, GDS, feed points
     - 01:59
     - every netlist on the approved list; feed points match (508 VDD, 461
       VSS) and the stale list is rejected
   * - released top sign-off, release bars
     - 02:02
     - **SIGNOFF PASS**, 31 checks, ``levels`` and ``record`` included
   * - ECO: patched synthesis, register comparison, edit list, patch,
       repair and final stages, GDS
     - 02:20
     - 18 new and 9 changed registers, 53 gates copied, 72 cells added and
       10 removed, no end to repair; every netlist on the approved list
   * - ``test-segment_count``, feed points on the ECO's DEF
     - 02:22
     - each bad input rejected; the repair branch at 0.07 ns routed clean;
       feed points match
   * - ECO sign-off, release bars
     - 02:22
     - **SIGNOFF PASS**, 32 checks, ``frozen``, ``levels``, ``goals`` and
       ``record`` included
   * - own checks on release 1.0's and on release 1.1's hierarchy
     - 02:38
     - every one PASS (``release_1_1_own_checks.txt``)
   * - ``make handoff``, ``make test-handoff``
     - 02:43
     - views of release 1.1 written and read back, 0 faults; each of the
       six bad inputs rejected

The verdict lines::

    SIGNOFF PASS hough_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS track_finder: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS track_finder_segment_count: 32 passed; not applicable: rebuilt, faults

The excerpts are ``release_1_1_signoff_*.txt``, ``release_1_1_own_checks.txt``
and ``release_1_1_handoff_*.txt``.

Release 1.0 rebuilt
-------------------

``make signoff`` rebuilds release 1.0's databases from the frozen RTL and
scripts before the ECO runs. Both final DEFs of this run have the checksums
of this repository's earlier rebuilds (the first on record, since 1.0's
record has none), and the GDS files have the sizes of 1.0's hand-off
listing (31,484,336 and 69,976,110 bytes)::

    9df810a85c290c75301675cdef7434013a74045af6efac187b59e963e2d79f16  hough_quadrant/final/hough_quadrant.def
    6e969df1c2254eb8015d85a8a1be6de92dc474e4c6f4200a21e4192eb9843e07  track_finder/final/track_finder.def
    cab906456cd509b972ec4e5f30d585394f58e2b61087fc57a8d7bdb3e14afc05  segment_count/final/track_finder.def (release 1.1)

The ECO's final DEF equals that of the recording run on ``082d7ce``, so the
ECO is repeatable too.

Before and after
----------------

Release 1.0's figures are those of this run's sign-off of the released top,
which equal ``release.rst``. Slack is sign-off's, on its own extraction
with 5% OCV. Insertion, skew and hold buffers come from the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - release 1.1 top (ECO)
   * - setup, func, slow / fast
     - +0.919 / +3.043 ns
     - +0.904 / +3.041 ns
   * - setup, shift, slow / fast
     - +20.583 / +24.752 ns
     - +20.576 / +24.750 ns
   * - hold, func, slow / fast
     - +0.311 / +0.094 ns
     - +0.286 / +0.082 ns
   * - hold, shift, slow / fast
     - +0.311 / +0.094 ns
     - +0.286 / +0.082 ns
   * - flat setup / hold across the partitions, func
     - +0.881 / +0.062 ns
     - +0.866 / +0.061 ns
   * - core insertion / skew at slow, flat (own check)
     - 4.172 / 0.284 ns over 26,289 pins
     - 4.172 / 0.284 ns over 26,307 pins
   * - placed cells, cell area
     - 31,048, 646,855 um2
     - 31,110, 648,643 um2
   * - hold buffers (own check)
     - 1,703, 2.01% of cell area
     - 1,703, 2.01% of cell area
   * - static drop, worst rail; power
     - 0.145%; 115.27 mW
     - 0.144%; 115.33 mW
   * - frozen: cells added / removed / resized / moved
     - not applicable
     - 72 / 10 / 0 / 0 (goals 90 / 20 / - / 0)
   * - frozen: nets rerouted
     - not applicable
     - 182 (goal 250)
   * - mutants caught, all / control
     - 90% / 95%
     - 93.3% / 100%

The partition is the same in both releases: setup +1.114 ns, hold +0.080
ns, 24,539 cells.

The hold figures fell by 0.012 ns at the ends whose clock leaves the new
flops joined (``u_linker.bank_bank_overflow[1]`` and ``fit_trailer``), since
those leaves now drive more loads. The new and changed registers' own ends
are not among the worst.

Worst paths
-----------

The five worst paths of each level in func, from the sign-off reports of
this run (``scripts/worst_paths.py`` on ``timing/func/*/setup.rpt`` and
``hold.rpt``). Slack in ns.

::

    == hough_quadrant
    setup slow
      +1.114  core_clk      u_bank2.u_macro -> u_fill2.read_word[1]$_DFF_PP0_
      +1.114  core_clk      u_bank2.u_macro -> u_fill2.read_word[3]$_DFF_PP0_
      +1.114  core_clk      u_bank2.u_macro -> u_fill2.read_word[2]$_DFF_PP0_
      +1.115  core_clk      u_bank2.u_macro -> u_fill2.read_word[4]$_DFF_PP0_
      +1.115  core_clk      u_bank2.u_macro -> u_fill2.read_word[0]$_DFF_PP0_
    hold fast
      +0.080  core_clk      u_fill0.wr_data[12]$_DFF_PP0_ -> u_bank0.u_macro
      +0.099  core_clk      u_fill1.a_addr[6]$_DFF_PP0_ -> u_bank1.u_macro
      +0.100  core_clk      u_fill1.wr_data[0]$_DFF_PP0_ -> u_bank1.u_macro
      +0.100  core_clk      u_fill3.wr_data[0]$_DFF_PP0_ -> u_bank3.u_macro
      +0.102  core_clk      u_fill1.a_addr[2]$_DFF_PP0_ -> u_bank1.u_macro
    setup fast
      +2.093  asynchronous  core_rst_n -> u_reset.chain$_DFF_PN0_
      +2.189  core_clk      bc_data[11] -> u_bc_rx.in_data[11]$_DFF_PP0_
      +2.217  core_clk      bc_data[12] -> u_bc_rx.in_data[12]$_DFF_PP0_
      +2.268  core_clk      bc_data[14] -> u_bc_rx.in_data[14]$_DFF_PP0_
      +2.271  core_clk      bc_data[15] -> u_bc_rx.in_data[15]$_DFF_PP0_
    hold slow
      +0.218  core_clk      u_fill1.wr_data[0]$_DFF_PP0_ -> u_bank1.u_macro
      +0.231  core_clk      u_fill0.wr_data[12]$_DFF_PP0_ -> u_bank0.u_macro
      +0.255  core_clk      u_fill1.wr_data[2]$_DFF_PP0_ -> u_bank1.u_macro
      +0.264  core_clk      u_fill0.wr_data[29]$_DFF_PP0_ -> u_bank0.u_macro
      +0.264  core_clk      u_fill1.wr_data[5]$_DFF_PP0_ -> u_bank1.u_macro
    == track_finder
    setup slow
      +0.919  core_clk      u_store1.u_macro -> u_linker.capture[21]$_DFF_PP0_
      +0.923  core_clk      u_store1.u_macro -> u_linker.capture[22]$_DFF_PP0_
      +0.924  core_clk      u_store1.u_macro -> u_linker.capture[20]$_DFF_PP0_
      +0.927  core_clk      u_store1.u_macro -> u_linker.capture[19]$_DFF_PP0_
      +0.949  core_clk      u_store0.u_macro -> u_linker.capture[0]$_DFF_PP0_
    hold fast
      +0.094  core_clk      u_linker.fit_y[28]$_DFF_PP0_ -> u_linker.bank_bank_overflow[1]$_DFF_PP0_
      +0.097  core_clk      u_linker.p1_factor[4]$_DFF_PP0_ -> u_linker.bank_bin[16]$_DFF_PP0_
      +0.097  core_clk      u_linker.hand_deviation[20]$_DFF_PP0_ -> u_linker.bank_list_overflow[1]$_DFF_PP0_
      +0.097  core_clk      u_peak_merge.g_quadrant[2].u_quadrant.queue[32]$_DFFE_PP0P_ -> u_linker.bank_bin[1]$_DFF_PP0_
      +0.098  core_clk      u_cfg_xfer.u_toggle_sync.stage1$_DFF_PP0_ -> u_linker.bank_dropped[0]$_DFF_PP0_
    setup fast
      +3.043  core_clk      trk_ready -> u_trk_output.trk_data[16]$_DFFE_PP0P_
      +3.046  core_clk      trk_ready -> u_trk_output.trk_data[1]$_DFFE_PP0P_
      +3.047  core_clk      trk_ready -> u_trk_output.trk_data[22]$_DFFE_PP0P_
      +3.049  core_clk      trk_ready -> u_trk_output.trk_data[24]$_DFFE_PP0P_
      +3.050  core_clk      trk_ready -> u_trk_output.trk_data[18]$_DFFE_PP0P_
    hold slow
      +0.310  core_clk      u_seg_input.store_wr_data[6]$_DFF_PP0_ -> u_store0.u_macro
      +0.324  core_clk      u_linker.fit_y[28]$_DFF_PP0_ -> u_linker.bank_bank_overflow[1]$_DFF_PP0_
      +0.327  core_clk      u_fitter.kappa[2]$_DFF_PP0_ -> u_fitter.out_data[27]$_DFF_PP0_
      +0.330  core_clk      u_seg_input.store_wr_data[5]$_DFF_PP0_ -> u_store0.u_macro
      +0.333  core_clk      u_fitter.kappa[6]$_DFF_PP0_ -> u_fitter.u_point.point_valid$_DFF_PP0_
    == track_finder_segment_count
    setup slow
      +0.904  core_clk      u_store1.u_macro -> u_linker.capture[21]$_DFF_PP0_
      +0.908  core_clk      u_store1.u_macro -> u_linker.capture[22]$_DFF_PP0_
      +0.909  core_clk      u_store1.u_macro -> u_linker.capture[20]$_DFF_PP0_
      +0.912  core_clk      u_store1.u_macro -> u_linker.capture[19]$_DFF_PP0_
      +0.964  core_clk      u_store0.u_macro -> u_linker.capture[0]$_DFF_PP0_
    hold fast
      +0.082  core_clk      u_linker.fit_y[28]$_DFF_PP0_ -> u_linker.bank_bank_overflow[1]$_DFF_PP0_
      +0.090  core_clk      u_linker.hand_deviation[20]$_DFF_PP0_ -> u_linker.bank_list_overflow[1]$_DFF_PP0_
      +0.096  core_clk      u_linker.p1_factor[4]$_DFF_PP0_ -> u_linker.bank_bin[16]$_DFF_PP0_
      +0.096  core_clk      u_peak_merge.g_quadrant[2].u_quadrant.queue[32]$_DFFE_PP0P_ -> u_linker.bank_bin[1]$_DFF_PP0_
      +0.097  core_clk      u_linker.fit_y[39]$_DFF_PP0_ -> u_linker.fit_trailer$_DFFE_PP0P_
    setup fast
      +3.041  core_clk      trk_ready -> u_trk_output.trk_data[16]$_DFFE_PP0P_
      +3.045  core_clk      trk_ready -> u_trk_output.trk_data[1]$_DFFE_PP0P_
      +3.046  core_clk      trk_ready -> u_trk_output.trk_data[22]$_DFFE_PP0P_
      +3.047  core_clk      trk_ready -> u_trk_output.trk_data[24]$_DFFE_PP0P_
      +3.048  core_clk      trk_ready -> u_trk_output.trk_data[18]$_DFFE_PP0P_
    hold slow
      +0.286  core_clk      u_linker.fit_y[39]$_DFF_PP0_ -> u_linker.fit_trailer$_DFFE_PP0P_
      +0.293  core_clk      u_linker.fit_y[28]$_DFF_PP0_ -> u_linker.bank_bank_overflow[1]$_DFF_PP0_
      +0.310  core_clk      u_seg_input.store_wr_data[6]$_DFF_PP0_ -> u_store0.u_macro
      +0.327  core_clk      u_fitter.kappa[2]$_DFF_PP0_ -> u_fitter.out_data[27]$_DFF_PP0_
      +0.330  core_clk      u_seg_input.store_wr_data[5]$_DFF_PP0_ -> u_store0.u_macro

What would be tried next, for each:

- Partition, setup at slow: the bank's read data into the fill engine's
  ``read_word`` binds, at +1.114 ns. Nothing is needed. With a faster
  clock, the wire from each bank's pins to its fill engine's register
  would be the first thing to look at, since the SRAM's own access time
  is fixed.
- Partition, hold at fast: the fill engines' write data into the banks,
  at +0.080 ns. A hold repair of those pins alone, without padding, at a
  margin of 0.1 ns would add a few buffers there.
- Partition, setup at fast and hold at slow: the reset's recovery and the
  broadcast inputs (+2.09 ns), and write data into the banks (+0.218 ns).
  Nothing would be tried.
- Top, setup at slow: the stores' read data into ``u_linker.capture``, at
  +0.904 ns in 1.1 and +0.919 ns in 1.0. The capture register has no logic
  in front of it, so the next step would be to place the capture flops
  nearer the stores' pins.
- Top, hold at fast: scan inputs of the hand-off bank's flops, +0.082 ns
  in 1.1 against +0.094 ns in 1.0. The loss comes from the clock leaves
  that the new flops joined. Joining them to leaves with fewer loads, or
  one buffer on those scan paths, would win it back.
- Top, setup at fast: ``trk_ready`` into the output register, +3.04 ns;
  hold at slow: +0.286 ns. Nothing would be tried.

Not run or left out
-------------------

- The kit's extra DRC rules are left out by the release bars at every
  level, as for 1.0; density is checked at no level, since the block is
  delivered without fill.
- The ECO's layout was not checked against 1.0's wires: sign-off's frozen
  check compares cells, pins, placement and the clock tree.
- Two surviving mutants at the ECO's top are argued, not proved, to be
  invisible at the ports (``doc/verification.rst``).
- Two commits after the release touch the ECO's scripts. ``7a9549d``
  removes dead code and folds a repeated snapshot into procs; the rebuilt
  ECO gave the same final DEF (``cab90645...``) and ``make
  test-segment_count`` passed again. ``7b51508`` makes the antenna branch of
  the repair stage legalize the cells that antenna repair adds; no run has
  taken that branch, so it is untested.
