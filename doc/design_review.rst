Design review
=============

The plan was reviewed against the requirements before design work, and the changes that followed
were reviewed again. Each line gives the failing case that was shown, its severity, what was done,
and the bench run (``+test=NAME``) or flow run that covers it. The cases of the bench runs are
described in "PLHD specification", section Verification.

Plan
----

====  ==========================================================  ========  ==================================================  ==================================================
No.   Failing case                                                Severity  Fix or reason for none                              Covered by
====  ==========================================================  ========  ==================================================  ==================================================
R1    Detection waited for positions p+1 and p+2, so with one     high      Detection uses the threshold and the two earlier    ``+test=gaps``, ``+test=edges``,
      symbol in 6 the estimate came 42 cycles after the header,             positions only, at a fixed 31 cycles. The later     ``+test=workload``: ``FIGURE estimate_latency``
      and a pause after the header delayed it without bound                 positions only refine the report                    is 31 in every run, held to 40 by the bench goal
R2    A board holding ``tap_trst_n`` low with TCK stopped left    high      TAP controller, instruction register and test-mode  ``+test=tap_parked``, the four-state Icarus run,
      the TAP and test modes at their power-up state, so BIST               register reset asynchronously by ``tap_trst_n``     gate-level BIST simulation from all-ones
      mode could hold the banks and no search ran
R3    Registered ``test_`` inputs put scan mode on a chain, so    high      ``test_`` inputs static and unregistered. No TCK    ``scripts/gate_sim.sh scan``: a flush through
      shifting dropped the clock-gate test enable. A chain                  flop on a chain. Lockup latches between domains     every chain, with a marker and an irregular
      through TCK flops lost every other bit                                and at slice boundaries                             sequence (runs R17)
R4    With P = 1,300 the oldest copy was overwritten before the   medium    A copy is admitted only when it lies after the      ``+test=periods`` (copies 4, 4, 3, 2, 1),
      combiner read it, and after BIST March patterns were                  history origin and its last read comes before the   ``+test=bist`` and ``+test=apb`` (copies 1, 2, 3
      combined as copies                                                    write pointer reaches it. Oldest copy read first    after BIST and after a commit of a new P)
R5    A toggle-based commit, reset on one side only, committed    medium    Four-phase handshake on a committed copy held       ``+test=resets``: each domain reset alone in mid-
      stale staged values after a core reset alone (W + 1,024 >             still. Core reset alone leaves the core             traffic after an odd and an even number of
      P, so no search ran)                                                  unconfigured. APB reset alone keeps its copy        commits, and an access in the first cycle after
                                                                                                                                each release
R6    The kit's SRAM model ORs a write into the old word, so      medium    The project's own model of ``fakeram_256x64``,      ``+test=bist`` on RTL and final netlists (pass
      March C- failed on all 20 macros and a first-pass write of            used in every simulation                            from all 20); ``scripts/gate_sim.sh bist`` with
      an unknown word stayed unknown                                                                                            one stuck read bit fails that macro alone (R17)
R7    TDO launched on the falling edge had no time left under a   low       TDO's output delay is taken from the falling edge,  Sign-off timing of the top in all four modes
      10 ns output delay taken from the rising edge                         with the reason in the constraints
R8    A pair sign chosen anew on each pass turned the kept        low       The energy uses the better sign per pass, the kept  ``+test=workload``: estimate at Es/N0 = -10 dB
      lag-1 sum backwards on about a third of the passes at                 lag-1 sum is the SOF part alone                     checked against the model
      -10 dB
R9    Two cycles for the metric did not close at SS               low       Three cycles for the metric, SLVT planned on the    The slice's sign-off at SS (R18: +17.4 ps, 1.1%
                                                                            metric and CORDIC paths                             SLVT)
====  ==========================================================  ========  ==================================================  ==================================================

Changes
-------

====  ==========================================================  ========  ==================================================  ==================================================
No.   Failing case                                                Severity  Fix or reason for none                              Covered by
====  ==========================================================  ========  ==================================================  ==================================================
C1    At Es/N0 = -10 dB with K = 64 the lag-1 estimate is off by  medium    Open. No fix in this design: a finer estimate       ``model/test_model.py`` (decode rate at the
      about 0.15 rad per symbol (one standard deviation), so a              needs a longer coherent reference. The PLS code     specified Es/N0), the FHT margin in every report
      copy derotated by it turns by several radians over the                is specified only from the Es/N0 at which the
      PLS symbols and the code cannot be decoded                            model decodes at least 99% of trials
C2    Resets asserted asynchronously into flops that only have a  high      Plain two-flop synchronizers for both assertion     ``+test=resets``, clock-domain crossing check of
      synchronous reset reached them at an untimed moment, so               and release, then a timed synchronous reset. The    sign-off
      part of a domain could enter reset a cycle before the                 clocks must run during reset
      rest
C3    A core reset during a commit handshake left the request     medium    A request already high when the core leaves reset   ``+test=resets`` (core reset during a commit,
      high, so the core loaded the set after the reset and ran              is acknowledged without being loaded                then ``STATUS[0]`` reads 0 and no search runs)
      configured, against the rule for a core reset alone
C4    With K = 1, P = 1,024, W = 0 two searches detected 10       high      A one-entry queue holds the second job, which       ``+test=back_to_back``
      symbols apart while the combiner was busy for 192 cycles,             starts when the first ends. Reports keep search
      so the second report was lost                                         order
C5    Flat timing of the routed top (run R28) read the slice      medium    Each slice registers ``rst_n`` beside its pin and   Flat timing (``scripts/flat_timing.sh``) with
      taking up to 294.2 ps of its 282 ps port budget at                    resets its logic from that register, so it leaves   the hop budgets; ``+test=resets`` and the
      ``rst_n`` and ``cfg_center``: the reset fanned out from               reset one cycle after the top. The placement        slice's sign-off of the port budgets
      the pin, and the centre's register lay far from its pins              script puts both registers beside their pins
C6    Slice 2's ``bist_pass`` return took 669.4 ps of the         medium    The first register of each slice's pass return is   Flat timing with the hop budgets
      top's 600 ps across the long leg (R28): its first                     placed beside the slice's pin by the placement
      register sat at the BIST controller in the west                       script (``flow/global_place.tcl``)
C7    Data from the top reached the slices' pins up to 13.0 ps    medium    The slice holds its inputs against data 20 ps       The slice's sign-off (hold with
      before the slice's mean clock at FF (R28), while the                  early (``set_input_delay -min -20``)                ``input_ns = [-0.02, ...]``), flat timing of the
      slice was signed off against 0 ps                                                                                         minimum input delay at each slice pin
C8    Flat timing of the routed top (run R31) missed setup by     medium    The placement puts the top's register at every      Flat timing with the hop budgets and the earliest
      18.5 ps into u_slice2's centre registers, the slices took             slice data pin beside the pin                       data at each slice pin
      up to 349.1 ps of 282 at ``cfg_center`` and 291.6 ps at               (``flow/slice_ports.tcl``), and the tree stage
      ``acc_energy``, and data reached u_slice1 up to 40.8 ps               clocks it at its slice's register mean, measured
      before its mean clock. The top's registers ahead of the               after the slice's clock pin
      centre pins of slices 1 and 2 sat up to 446 um away, those            (``flow/slice_clock.tcl``)
      behind the return pins of slices 1 to 3 up to 354 um, and
      the registers launching into u_slice1 were clocked 45 to
      171 ps before the slice's registers
C9    Sign-off of the routed top (run R36) read data-pin slew     medium    The ECO breaks each data wire still over the slew   The top's sign-off (electrical, data-pin slew)
      up to 1,405 ps against 320 at six broadcast registers: one            limit after upsizing into stages of 100 um, with a
      buffer drove a register in each of three slices over                  BUFx4f at each step (``flow/top_eco.tcl``)
      about 490 um, judged on estimated wires until then
C10   Clock-pin slew of 80.6 ps against 60 at TT (R36) at seven   medium    The ECO gives every register more than 60 um from   The top's sign-off (clocks, clock-pin slew)
      registers 77 to 124 um from their BUFx16f leaf drivers                its leaf driver a BUFx4 clock buffer of its own
                                                                            beside it
C11   Flat timing of R36 read data reaching u_slice1's            medium    The slice holds its inputs against data 30 ps       The slice's sign-off and flat timing of the
      ``cfg_center[5]`` 23.4 ps before the slice's mean clock at            early (``set_input_delay -min -30``), and its       earliest data at each slice pin
      SS (20.3 ps at FF at u_slice2), beyond the 20 ps that the             sign-off's port budget reads ``input_ns = [-0.03,
      slice held its inputs against                                         ...]``
C12   Sign-off of R38 read port skew of 58.8 ps against 45.45     medium    The far register's clock buffer takes its input     The top's sign-off (clocks, port skew and
      at SS at three ``u_search_ctrl.sym_data`` registers: the              from the net that feeds the leaf driver, and so     clock-pin slew)
      clock buffers of C10 hung on the leaf net and added a                 stands in for that driver (``flow/top_eco.tcl``)
      buffer stage to registers already late on a long leaf wire
C13   The top ECO's second round in R39 stopped at hold 0.0 ps    medium    The ECO stops early only when hold meets its 10 ps  The top's sign-off (hold, every mode)
      (``u_broadcast.stage2_slice[205]/SI``): its early exit                margin (``flow/top_eco.tcl``)
      compared hold with zero, not with the hold search's margin
C14   Flat timing of R38 read the slice taking up to 285.0 ps of  medium    The slice's ECO reads the constraints on the        The slice's sign-off (setup and hold, every
      its 282 ps hop share at SS (``u_slice1/win_pos[1]``): each            extracted wires, and takes off each input's chain   mode), flat timing with the hop budgets and the
      input kept four to seven BUFx2 hold buffers from the tree             as many hold buffers as its hold slack pays for     earliest data at each slice pin
      stage and 22.5 to 30.8 ps of hold slack over the -30 ps               above 10 ps, at 12.5 ps a buffer
      input hold, and the slice's ECO read its constraints                  (``flow/eco.tcl``)
      before extracting, so it timed the ports from a reference
      register chosen on unwired timing
C15   The top ECO's early exit, even with C13's margin, looked    low       The early exit counts what the round would do: the  The top's sign-off (hold, clocks, electrical);
      at setup, hold against 10 ps and the leaves to strengthen             hold endpoints under their targets (the slices'     the ECO log's count line before the exit
      only: taken, it would skip the further 30 ps that the                 inputs included), the leaves to strengthen, the
      slices' inputs take, the far registers' clock buffers and             far registers and the pins over the slew limit,
      the repeaters on wires over the slew limit                            and stops only when all are none
                                                                            (``flow/top_eco.tcl``)
C16   Sign-off of R42 read 13 open nets at the top, all on the    high      The trim swaps flavours by ``replace_cell`` alone,  The top's sign-off (routing, lvs, parasitics);
      pins of 3 cells that the trim had swapped with                        which keeps the wires, for every setup endpoint     the trim's own wire check, seen to fail on R42's
      ``repair_timing -sequence vt_swap``, which takes up the               under its margin, and fails on any signal net       trimmed database
      wires of a swapped cell's nets on a routed database; no               without a wire before it writes the database
      stage after the trim routes again                                     (``flow/top_trim.tcl``)
C17   Sign-off of R44 read port skew of 91.2 ps against 45.45 at  medium    The tree stage feeds each own leaf still more than  The top's sign-off (clocks, port skew, every
      SS: three port registers that begin or end top scan                   20 ps late through a BUFx12f tap at the nearest     corner); the tree stage's and the ECO log's port
      chains, at the east end of the bottom leg, lay 57 to 91 ps            pin of an earlier register tree net within 160 um,  register lines. Trial R46 (tree stage on R44's
      after the register mean. The tree stage had found no                  the leaf moved halfway to it; each choice is timed  placement): the two leaves from +63.1 and +92.2 ps
      earlier source within its reach and left them so, and no              on estimated wires and kept only if nearer the      to -1.4 and +15.5 ps. Clean run R47: port skew
      later stage looked at port skew                                       mean with clock-pin slew within 50 ps at SS         35.9 ps at FF, 26.3 at SS (``near_sum_q[59]``), 0
                                                                            (``flow/top_cts.tcl``). The ECO then gives each     of 194 port registers over; its ECO moved one far-
                                                                            port register more than 35 ps off the mean at SS    register buffer and left ``near_sum_q[59]`` as it
                                                                            or FF a BUFx4 beside it, fed from the tree net      was
                                                                            within 150 um that brings it nearest the mean,
                                                                            counting 0.5 ps a um for the new wire (trial R45),
                                                                            within its setup slack, and takes the buffer out
                                                                            again when no net beats the register as it was
                                                                            (``flow/top_eco.tcl``,
                                                                            ``flow/port_registers.tcl``)
C18   An APB reset that began within about 13 ns after a core     high      A commit is refused with PSLVERR and STATUS[3]      +test=resets, 13 commits in APB cycle a + 1 of an
      reset ended withdrew a commit answered OKAY (8 of 12 tries            while core_reset_seen is high                       APB reset placed from 3 ns before to 2.5 ns after
      in one run): the power-up clear of the commit handshake               (rtl/top/plhd_apb_regs.v), so no request rises      rst_n rises: 9 lost before the fix, all refused
      acts on the APB reset and core_reset_seen, the APB side's             while the clear can act unless a new core reset     after it. Clean run R49
      synchronized view of the core reset, which stays high for             begins, which loses the commit as the interface
      up to three APB cycles after the core has left reset, and             states. The snapshot handshake keeps the same
      it took priority over the new request                                 clear until C24, made safe by C22
C19   tap_tdo was timed to the next falling edge of TCK less 10   medium    Timed to the earliest strobe in every mode: -max    Sign-off's sdc class (open on the pending row) and
      ns, that is to the rising edge, the late end of the strobe            8.5 ns against the rising edge, which gives the     slack class, every mode and corner. Clean run R49
      window that the BIST vector file gives. A TDO at the pin 7            outside 3.5 ns and the block 1.5 ns. That misses
      ns after the falling edge passed and fails a tester that              the 10 ns TAP I/O delay, which a TDO launched half
      strobes 5 ns after it                                                 a period before its capture cannot meet, and
                                                                            stands in signoff/pending
C20   scan_en was held constant by case analysis in every mode    medium    scripts/scan_enable_timing.tcl frees scan_en in     make signoff (scan enable timing). A cut SE pin
      at both levels, so its 4 ns input delay timed no path, and            shift mode and times it from its port to every SE   fails it at both levels
      nothing checked that the enable tree, about 30,000 SE pins            pin, rising and falling, at SS and FF, flat at the  (tests/faults/scan_enable_cut.tcl, sign-off's
      as far as slice 2, settles within the 10 ns tester period             top and at a slice alone, against the input delays  faults class since R54 and R55). R49: hold -29.1
                                                                            of the level's shift constraints. Each level's      ps at FF (slice) and -56.5 ps at SS (top tree).
                                                                            func.sdc now gives scan_en its earliest change      With the constraint: slice routed +18.9 ps at FF
                                                                            (-min alone: 0 ps at the top, -30 ps at the         (R53); top -2.7 ps at FF at the end of its tree
                                                                            slice), so that the hold repair that frees scan_en  stage (trial R52, from -43.5). Routed top of R55
                                                                            covers these paths                                  (9f9a59a): +15.0 ps at FF, +63.9 ps at SS
C21   R49's top tree stage timed every source within 160 um for   medium    The tap step tries the eight nearest sources of     Trial R50 on R49's tree: 25 minutes for the stage,
      a late own leaf, four choices each with a timing update of            each late leaf (flow/top_cts.tcl)                   three leaves tapped to -1.6 to -6.9 ps of their
      the whole top (about 12 s): 90 sources for one leaf took                                                                  aims, port registers within 39.9 ps at SS. R55's
      70 minutes, and the four late leaves would have taken                                                                     tree stage, sharing the cores with R54: five
      about five hours                                                                                                          leaves tapped to -4.0 to +0.6 ps of their aims,
                                                                                                                                port registers within 40.2 ps at SS
C22   An APB reset in the window in which core_reset_seen is      medium    No snapshot request is raised for 3 apb_pclk        +test=resets, 13 APB resets from 3 ns before to
      still high after a core reset could drop a snapshot                   cycles after a power-up clear                       2.5 ns after rst_n rises, each read held to the
      request whose acknowledge was still crossing. The request             (rtl/top/plhd_status_sync.v), by which time the     snapshot it can come from, snapshot spacing
      raised next took that acknowledge as its own, and three               core has answered the dropped request if 4 clk      checked after each try: fails before the fix (try
      transitions stayed in the loop until the next power-up                cycles fit in 2 apb_pclk cycles                     0.00 ns), passes after in Verilator and Icarus.
      clear: a snapshot every 2 APB cycles instead of 6, each                                                                   Run R56
      copied 2.3 to 3.2 ns after the core rewrote it
C23   The top ECO's port skew step (5e76b4c) moved any port       high      The step moves a port register only to a source of  Sign-off's equiv (90 of 6,398 registers' next
      register more than 35 ps off the mean onto a buffer fed               the same clock root, its clock gate or the clk      states differ) and gatesim (est_tdata 0x122c79
      from the ungated register tree, also where the register               port above the buffers (flow/top_eco.tcl). Gated    after a core reset) failed on R55. With the fixed
      sat behind a clock gate. In R55 it did so for the 24                  branches are left to the tree stage, which moves    step, R59's top passed both in its sign-off.
      estimate and 64 report output registers and two registers             the gate itself                                     R47's sign-off passed equiv and gatesim, so
      of u_soft, which then loaded on every cycle                                                                               release 1.0 is clear of it
C24   A core reset of 8 to 12 cycles raised core_reset_seen, the  high      The clear acts only after the APB side has seen     +test=reset_commit, 36 tries with 8-, 10- and
      APB side's view of it, only after rst_n had risen at the              both resets for six apb_pclk edges                  12-cycle core resets and the phases swept so that
      pin. A commit whose setup phase ended at the edge where it            (rtl/top/plhd_status_sync.v). No request is raised  the view rises at the end of the commit's setup
      rose was accepted, and an APB reset begun just before then            in that time, and the core answers every request    phase: 24 commits answered OKAY are all lost
      cleared its request in the power-up clear, so it was                  raised before within five edges if 4 clk cycles     before the fix and all loaded after it, 12 refused
      answered OKAY and never loaded (24 of 24 accepted tries).             fit in 2 apb_pclk cycles, so in operation the       in both, Verilator and Icarus. Four-state run
      The snapshot handshake's clear acted on the same condition            clear withdraws nothing. A snapshot requested       (scripts/xcheck.sh rtl) with the 10-cycle
                                                                            before both resets were seen is not copied.         power-up. R59's top of this design passed
                                                                            Power-up now needs both resets together for 10      sign-off's bench and gatesim and failed on port
                                                                            apb_pclk cycles                                     skew alone (C26)
C25   R56's first top ECO round hung its 16 far-register clock    medium    A far register's buffer takes its input from the    Trial on R56's routed top up to round 1's
      buffers on the nets that feed their leaf drivers, which               tree net of the same clock root that keeps the      placement check: expected arrivals within -3.4 to
      added 60 um or more of new wire: ten registers came out 55            register's arrival, counting 0.5 ps a um of new     +5.4 ps of the registers' own, 2 cells unlocked,
      ps later and setup fell from -45.3 to -73.8 ps. Its second            wire, or stays on the leaf net, and the port skew   placement check passed. Run R57
      round failed legalization (DPL-0033) on a locked buffer               step leaves such registers to the next round.
      that its setup repair had sized up                                    Cells that change width in the setup repair are
                                                                            unlocked before legalization (flow/top_eco.tcl)
C26   R59's top failed sign-off on port skew alone: the 64        medium    The far and port steps take no source net that      The top's sign-off (clocks, port skew, every
      rpt_data registers behind the clock gate u_report_gate                feeds a clock gate (flow/top_eco.tcl). Round 1 of   corner). Timing of R58's eco_1 and eco_2 databases
      reached 56 to 61 ps after the register mean at SS (limit              R58 used no such net, so it is unchanged            by hand (gate delay 58.5 and 91.4 ps). Run R60,
      45.45). The ECO's second round had hung six port-register                                                                 from R58's eco_1.odb with the fix: port skew 45.1
      clock buffers on clknet_4_3_0_clk_regs, the net that feeds                                                                ps at SS, 0 of 194 over, SIGNOFF OPEN (TDO rows)
      that gate; the gate then took 91.4 ps instead of 58.5 from
      clock to GCLK, and the port step, which times only the
      register that it moves, never saw the gated tree move
====  ==========================================================  ========  ==================================================  ==================================================

Weaknesses found and not mended
-------------------------------

Each was found by reading the flow scripts or by a by-hand look at a run's databases, and none has
a fix in the flow yet. None of them failed a sign-off class in the runs named.

- The top's port skew passes in R60 by 0.3 ps: ``u_search_ctrl.sym_data[13]`` lies 45.1 ps after
  the register mean at SS against 45.45 ps. The ECO's port step aims at 35 ps, but its third round
  moves no clock (after the hold misses that clock moves left in run R57) and left 7 port
  registers over that aim, timed on round 2's rerouted wires. Any change to the top's clock tree
  may push such a register over the limit.

- The slice's tree stage (``flow/cts.tcl``) puts in most of the slice's hold buffers (3,703 in
  R38's slice) with 15 ps of margin on placement estimates. That is where the surplus at the
  slice's inputs comes from; C14 takes it off after routing instead of at its source.
- ``flow/global_route.tcl`` reads the constraints before any parasitics, at both levels, so the
  port budgets there are taken from unwired timing.
- The slice's ECO (``flow/eco.tcl``) exits early on hold of at least 0 ps, not on the 10 ps margin
  that the top's ECO has used since C13. Its surplus search found buffers in every run so far, so
  the exit was not taken. The search walks single-load chains of ``hold*`` buffers from each input
  port, so an input whose chain branches before its hold buffers is not looked at.
- The top's ECO (``flow/top_eco.tcl``) walks the leaf nets twice, once for the leaf drivers to
  strengthen (sinks beyond 45 um) and once for the far registers (beyond 60 um). The two searches
  give the same answer only while the thresholds stay as they are.
- The top ECO's first round read hold of -80.4 ps in R38 and R42; where that endpoint lies was not
  looked up. The round mends it, and the signed-off hold comes after two rounds.
- The far registers' clock buffers see 41.7 to 81.6 ps of slew at their inputs at TT (R41's final
  top, read by hand). Sign-off limits the registers' clock pins only, where the buffers drive
  9.4 to 11.6 ps.
- The trim's wire check (C16) counts signal nets with no wire at all; a net with a broken wire is
  left to sign-off's routing class.
- The top's tree stage (``flow/top_cts.tcl``) looks for a tap only for own leaves still late after
  its second pass, and only among nets of the register tree that arrive 20 to 200 ps before the aim
  within 160 um; an early leaf, or a late port register on a shared leaf, is left to the ECO. Its
  choice is timed on placement estimates, and the routed wire may differ: R46 was not routed.
- The tree stage's port checks run at SS alone; FF is read only by sign-off and the ECO (R46's
  tapped register, ``near_sum_q[59]``, sat +15.5 ps at SS and +24.1 ps at FF on estimates, since
  its clock path is more wire than the tree's). In R47 sign-off read it at +26.3 ps at SS and
  +35.9 ps at FF, 9.6 ps inside the limit: the routed tap wire came out later than estimated, and
  FF binds.
- The ECO's port skew step kept, until e7391ed, the buffer that it puts in for its search even when
  no source beat the register as it was; R47's first round would have left ``near_sum_q[59]``
  17 ps later. The step as mended has run once (R47), where it moved nothing at that register.
- In R47 the earliest data from the top reached a slice pin 25.4 ps before the slice's mean clock,
  against the -30 ps that the slice is signed off for (R44: -15.4 ps); the slices' registers sat
  21 to 64 ps after the top's own mean at SS (clock insertion of R47), against 7 to 55 ps in R44.
  Flat timing passes, but with 4.6 ps to spare; why the slices moved later was not looked up.
- The APB side's view of a core reset lags the pin by up to three APB cycles, and at every edge
  at which it sees both resets the snapshot copy takes the core's reset values (C24). After an APB
  reset that begins just as a core reset ends, ``STATUS[2]`` can therefore read 1 for a snapshot
  period longer than the core's own reset, and RO, core reads are refused for that time. The
  bench's ``resets`` test holds every read in 13 such tries to a snapshot it can come from. Its
  tries use fixed clock phases, and a fault that drops the 15-cycle rule of ``STATUS[2]`` is not
  caught by it.
- The ``reset_commit`` test (C24) places ``rst_n`` by stretching one low phase of the bench's
  ``clk``, and the synchronizers' metastability is not modelled. A commit refused in its sequence
  sets ``STATUS[3]`` only until the APB reset clears it, so the test checks that STATUS reads 0
  afterwards. Tries in which ``rst_n`` rises after the commit's setup phase are left out, since the
  interface says only that such a commit is lost.
- The power-up minimum of 10 ``apb_pclk`` cycles with both resets asserted comes from counting the
  synchronizers' edges at the slowest allowed ``clk`` (twice ``apb_pclk``), with one edge to spare.
  At the rated clocks the four-state run passes with 6 to 10 cycles and fails with 5 (unknown
  STATUS), in scratch copies of ``tb/gate/xcheck_tb.sv``.
- After a power-up clear, a stale acknowledge of the commit handshake can still be crossing when
  the first commit allowed after the APB reset raises its request (APB cycle 3 at the earliest). It
  then drops that request after one APB cycle, about five core cycles, which the core still loads.
  This was worked out from the RTL, not simulated.
- ``tb/gate/bist_replay_tb.sv`` fails under Icarus (TDO unknown in Test-Logic-Reset), because
  ``tap_trst_n`` starts low and the TAP's asynchronous reset never sees a falling edge. The flow runs
  it in Verilator, where it passes.
- The port skew step's hold bound (f604c73) takes the worst hold slack over both corners, while
  the move is reckoned in SS arrivals, where the same buffer moves the clock further than at FF.
  On R55's round 1 the step found 93 port registers more than 35 ps off the mean (R47's ECO found
  few); why so many was not looked up.
- Sign-off names its port budget items by mode (``output_delay/func``), so the pending row for the
  TDO budget would also cover another output port's miss in the same mode.
- The TDO constraint counts the block's 1.5 ns from the mean TCK arrival at the TAP's registers, as
  sign-off's port budgets do, while the tester strobes against TCK at the pin, so the TCK insertion
  (tens of ps) comes out of the outside's 3.5 ns.
- The check gives a slice alone ``scan_en``'s earliest change from the line of its shift
  constraints that names ``scan_in*`` (-30 ps), since they give ``scan_en`` none, and the slice's
  ``func.sdc`` types the same -30 ps again for hold repair.
- ``scripts/flat_timing.tcl`` shares its input choice, library reading, link and parasitics checks
  and clock arrival helpers with ``scripts/scan_enable_timing.tcl`` in ``scripts/timing_common.tcl``.
  Before a routed top existed, the shared form gave the same output as the old scripts on the
  routed slice of R53 (scan enable timing at SS and FF) and on the top netlist of trial R52's tree
  stage with ideal wires (flat timing, func and bist at SS).
- Until the shared form, flat timing in func mode stopped where it reads the hop budget from the
  slice's ``func.sdc``, because the -min input delay that 90096bf gives ``scan_en`` for hold repair
  made a second -min delay on the slice's inputs. No clean run had reached flat timing since
  90096bf. The budget reader now leaves out a delay on ports that the same file holds by case
  analysis, and still fails when that delay names another input.
- The register tree's nets are now listed three ways: ``tree_nets`` in ``flow/top_cts.tcl`` (by
  name), ``register_tree_nets`` there (a walk from the clock port through buffers, for the taps),
  and ``port_sources`` in ``flow/top_eco.tcl`` (by name again). They can disagree on repeater nets
  such as ``net11756``, which only the walk finds.
- The top ECO's far-register step left ``near_energy[34]`` 67 ps before the register mean at SS in
  R47 (and 65.7 ps in R45); the port skew step of the same round then moved that buffer to another
  leaf. The far-register step does not look at port skew, so the second step mends what the
  first one did.
- The ECO's port skew step bounds its aim by setup slacks that it reads after putting in its
  buffer, while it now measures from the arrival before the buffer; and when the best source is the
  register's own net, the 0.5 ps a um wire term is added to an arrival that already includes that
  net's extracted wire. Neither case came up in R47.
- C17's port skew step times each new buffer's input wire as 0.5 ps a um, a figure taken from three
  wires in trial R45; the actual delay follows the source net's load and layer, and the ECO's second
  round is what checks it on extracted wires. In R45, without the term, the step left port skew at
  115.9 ps against R44's 91.2: its second round moved the buffers again on pin loads alone. The
  step as committed has not run.
