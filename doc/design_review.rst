Design review
=============

The plan was reviewed against the customer's requirements by reviewers who
had no part in writing it, each working concrete cases through one class of
fault: ordinary operation, limits and errors, and budgets. A second review
later added the cases S1 to S4, a review of the source-error ECO of release
1.2 the cases E1 to E4, a review of the spare-cell revision of release
1.3 the cases SP1 to SP5, a review of the metal-only ECO of release 1.4
the cases M1 to M3, a review of the power recovery of release 1.5 the
cases P1 to P5, a review of the 170 MHz speed grade of release 1.6 the
cases G1 to G3, and a review of the correlation and stage margins of
release 1.7 the cases C1 to C5. Each row gives the failing case as it was
shown, the fix in the plan (the specification, Cacoxenite-LDC plan), and the
test or run that covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A window row pair fetched as 10 even then 10 odd beats: each odd beat
       gives four quads but fill takes two a cycle, so R pauses after every
       odd beat and the port runs at 67%.
     - high
     - Rows are fetched as alternating spans of up to four even and four odd
       beats, with an 8-quad skid in the fill unit. A span pair is issued
       only with store room and fill credit, so R never stalls.
     - ``workload`` prints ``r_util_permille`` and the number of cycles with
       ``axi_rready`` low while R data waited.
   * - R2
     - Every pixel reads all four banks, so fill only gets in by the
       high-water rule, and at unit scale a lane reaches 0.52.
     - high
     - Each lane keeps its last word and address per bank and asks only for
       changed words. Fill uses the cycles that frees, and is part of the
       cycle model.
     - The model's predicted rate per crop, and ``lane_rate_permille`` of
       ``workload`` against the limit of 600.
   * - R3
     - Lane conflicts, a held group and a long fill burst gave 13 to 31
       cycles of latency, over the limit of 12.
     - high
     - Conflict-free path of 8 cycles, lanes as a group, fill never takes a
       bank that a waiting group needs, high-water withholds the next group.
       Bound 8 + 2 (LANES - 1), LANES at most 3.
     - The latency assertion in ``ldc_cam``, active in every run, and
       ``conflict`` with fill running.
   * - R4
     - Windows averaged 1.61 times their tile and overflowed a half in 11 to
       32% of k = 4 tiles under a 2 degree roll.
     - high
     - Window from the taps' actual reach, two 8-row passes for an oversize
       tile, border only for a pass that still does not fit.
     - The model's window ratio per crop, ``roll_oversize`` (no border on the
       rolled mesh, border and BORDER_PASS on the oversize pass).
   * - R5
     - Mesh rows 0, 1 and 2 followed by a register write: row 2 waits for a
       slot that only the frame can free, so the port stalls for good.
     - high
     - The decoder never stalls on a mesh row. Free slots are status and an
       interrupt cause, and a row for a full slot is discarded with
       MESH_OVERFLOW. Both slots free when the frame's last tile starts.
     - ``mesh_credit`` (third row before a register write, overflow, SLOT
       interrupt, two frames).
   * - R6
     - A configuration reset alone cleared the packet FIFO's write pointer
       while the core read, so the core popped a stale word. A core reset
       alone let the front end accept words while the decoder was in reset.
     - high
     - Each domain clears only its own flops and learns of the other's reset
       through a synchronizer, holds its side of each FIFO at zero meanwhile,
       and Gray pointers pass one flop more than the reset view (plan, Clocks
       and resets).
     - ``reset_core``, ``reset_cfg``, ``reset_both``: minimum length, swept
       over the ``cfg_clk`` period, an access in the first cycle after
       release, from the simulator's random start state.
   * - R7
     - A core reset inside a long mesh packet made the decoder parse payload
       as headers. A configuration reset during a read left the rest to
       answer the next read.
     - high
     - The front end tracks packet length and drops the rest of an
       interrupted packet. Reads return one word, and responses not yet
       handed over are discarded.
     - ``reset_core`` (mid-packet, then a correct packet), ``reset_cfg``
       (mid-response, then a correct read).
   * - R8
     - In shift mode the reset re-register flops are scan flops, so a 0
       shifted through them resets the partition mid-shift.
     - medium
     - A ``test_mode`` mux after the last re-register stage, at the top and
       in each partition.
     - The scan shift simulation through every chain of both levels
       (``make ldc_cam-scan-sim ldc_top-scan-sim``). The re-register flops
       lie on the chains, so the stream passes 0 through them, and a second
       run releases the reset ports only as shifting starts.
   * - R9
     - At 1330 um the openings beside the upper bank strip carry about 300
       signals in about 340 tracks.
     - medium
     - Stepper, fill FIFO and fill writer in the lane channel, openings of
       at least 130 um.
     - The partition's global-route congestion in its first placement record.
   * - R10
     - SRAM enables need +0.3 to +0.85 ns of setup, not -0.6 ns.
     - low
     - Budget corrected, the grant to enable path has about 4.5 ns.
     - The placed timing report of ``ldc_cam`` at the slow corner.
   * - S1
     - Unsigned Q12.4 nodes cannot hold positions left of or above the
       frame, so cells straddling those edges bend while the model agrees.
     - high
     - Nodes are two's complement Q12.4, and the sign is kept through
       interpolation until the clamp.
     - ``edge`` (nodes shifted 8 pixels left and up, and 6 right and down).
   * - S2
     - A raw reset of one domain cleared the other domain's port flops
       asynchronously, so the host saw a handshake that the front end did not
       count, and a half-cleared word reached a running register.
     - high
     - As R6: each domain resets only its own flops and closes its port on
       its own clock edge. Words accepted before it sees the reset are
       counted and dropped with the interrupted packet.
     - ``reset_core``, ``reset_cfg`` and ``reset_both`` with the assertion
       swept over the clock period. Zero-delay simulation cannot show the
       half-cleared word itself, so the structure is also held by the
       sign-off crossing check.
   * - S3
     - The sizing rule could pick one lane, which meets 0.6 a lane but
       delivers 0.75 pixels a cycle, 47 fps at 1920 x 1280.
     - medium
     - LANES is chosen only among values that sustain 0.95 pixels a cycle a
       camera in the model.
     - The model's table per LANES, and ``workload``'s pixels-a-cycle
       figure.
   * - S4
     - Fill credit, not the return store, bounds the reads in flight, so a
       long memory latency lowers the frame rate while a short bench latency
       passes.
     - medium
     - The case held. The first cycle model gave 406 permille at LANES = 2
       with a 48-cycle slave. Credit is now taken when the fill unit sends a
       pair, not when a read is issued, so its loop is about 6 cycles and the
       return store alone bounds the reads in flight. The fill FIFO stays at
       16 entries (1,536 flops a partition).
     - ``workload`` at 48 cycles and ``latency`` at 100, with the model's
       prediction for both.
   * - E1
     - The release 1.1 error-response run sends an error beat every 7 beats
       and compares every transfer with an image of the source data. A
       correct ECO fails it, and an ECO that forgets the substitution passes.
     - high
     - The bench patch renews the run's expected image from the model with
       the new rule. Error beats are picked by the beat's address, so the
       model knows them without the beat order.
     - ``errors`` (case ``errors``), which was seen failing on release 1.1's
       RTL when the change was made as an ECO in release 1.2. Every other run
       passes unchanged.
   * - E2
     - Substitution at the store's write data alone leaves the odd beat raw,
       since it never passes the store. Substitution at the R slice's input
       by the span register gives a new camera's first beat, or one in the
       spare register, the previous camera's BORDER.
     - high
     - The beat is substituted where it leaves the R slice, on both the store
       write and the odd-beat register, with the span register's camera. The
       ECO copies the cones of the 96 store write-data pins as well as of
       registers, and its estimate counts their hold repair.
     - ``errors`` (cases ``sources_a`` and ``sources_b``: even, odd,
       one-beat, first-after-another-camera and spare-register error beats
       counted from the ports, each camera with its own BORDER), and the
       equivalence of each level's netlist with the RTL.
   * - E3
     - A frame's BORDER is copied inside the partition at ``CTRL.START``. A
       mid-frame BORDER write, meant for the next frame, would reach the
       current frame's error beats anyway, and a copy at the top cannot tell
       an accepted START from an ignored one.
     - medium
     - The value taken is the BORDER register in the cycle in which the beat
       leaves the R slice, stated as the exception under "When configuration
       takes effect".
     - ``errors``: each of ``sources_a`` and ``sources_b`` writes BORDER in
       mid-frame while R is held, and the model takes the new value from the
       next beat on.
   * - E4
     - A beat can wait in the spare register for over 64 cycles before its
       span is known, so SOURCE_ERROR cannot follow the R transfer within 8
       cycles.
     - medium
     - SOURCE_ERROR is set on the edge on which AXI_ERRORS counts the beat.
     - The RTL assertion that a SOURCE_ERROR pulse and the count fall on one
       edge (a pulse one cycle late was seen to fail it), and the ``errors``
       sweep of alternating STATUS and AXI_ERRORS reads around each of 40
       error fetches, which resolves about four cycles.
   * - SP1
     - Twenty spare scan flops left off the chains: the floorplan check's
       chain item counts every scan flop and needs all of them on a chain
       (4,566 of 4,586 fails), and the chain trace reports each as on no
       chain. A spare flop made after global placement with a tied clock
       also forms a clock class of its tie cell and takes a chain.
     - high
     - The spare stage runs after global placement and before the scan
       stitch, and each spare flop gets its domain's clock port, so the
       stitch puts it on a chain of its domain and the shift simulation
       tests it. Both scan checks count the spares as ordinary scan flops.
     - The floorplan check's chain item and the scan shift simulation
       through every chain, on the release layout.
   * - SP2
     - A spare flop with its clock and reset tied cannot join its domain in
       metal alone: the nearest leaf net of the tree or a reset buffer is
       already at the library's fan-out limit of 8 (release 1.2's ECO broke
       it at two reset buffers), and a new buffer changes the base layers.
     - medium
     - Spare flops are joined to their domain's clock port, reset net and
       scan enable before port buffering, design repair and the clock tree,
       which buffer them within the limit. They are fixed but not
       ``dont_touch``, since that stops the clock-tree builder.
     - Sign-off's fan-out and clock checks with the spares in, and the spare
       check on the final layout (clock, reset and scan enable driven).
   * - SP3
     - The top puts a diode at every gate that a partition drives, because the
       partition's abstract carries no antenna areas. A later fix that taps a
       partition output into a spare gate has no diode on its lower layers,
       so the stricter antenna deck fails, or the fix adds a diode and
       changes the base layers.
     - medium
     - Each module at the top holds an open ``sg13g2_antennanp`` for the
       metal-only change to connect.
     - The spare check's diode item, and the stricter antenna deck on the
       release layout.
   * - SP4
     - Judging utilization on the final layout fails before any spare is
       added: the final band reads 70.6% against the tolerance's 68%, and
       the partition 65.5% against 66%. A module of 12 cells is about 180
       um2, and a tie cell per pin about as much again.
     - high
     - Utilization stays judged on the placed layout and the final figure is
       reported. The spares and their ties take at most 1.0 point in the
       partition and 0.9 points in the band, with four shared ties a module.
     - The floorplan check's spare_utilization item, with and without spares.
   * - SP5
     - Distance to a spare measured in a straight line through a bank strip:
       a bank-output register south of bank 0 and a spare 145 um north of it
       across the strip are over 1.3 mm apart by the only route, through the
       opening. At the slow corner that wire costs about 0.9 ns more, past
       the partition's setup slack.
     - medium
     - The distance is measured within the register's own region, on a grid
       that crosses rows only and no macro or keep-out.
     - The floorplan check's spare_distance item for each kind of spare.
   * - M1
     - Power grid layers kept by the ECO's frozen check, but the top's grid
       has Metal1 rails, and every spare input reaches its tie on Metal1, so
       taking the first spare input off its tie changes Metal1 and the check
       fails. Only the changed nets to be rerouted, while the stock
       incremental route moves neighbours and clock trunks (release 1.2:
       1,659 nets rerouted for 983 touched).
     - high
     - The ECO keeps TopMetal2 and every layer that its estimate shows
       unneeded (Metal5, TopMetal1 and their vias), and routes the changed
       nets with every other net held as special wiring, splicing their
       routes back. Held nets that a violation sits beside are released for
       one more route and named in the record.
     - The ECO's frozen check (base layers, kept layers, pins, outline) and
       its goals of no cell added, removed, moved or resized and at most 50
       nets rerouted.
   * - M2
     - The assertion fix and the random-start power-up never meet in one
       simulation: the partition's gate-level runs compile the top's locked
       RTL around the partition netlist, so with the patched bench they run
       the unpatched assertions, and with the old bench they keep
       ``test_mode`` high. The decoder's SOURCE_ERROR-after-pulse assertion
       has the same first-edge form.
     - high
     - The RTL patch moves all three first-edge assertions one edge late, the
       ECO's bench returns to the random-start power-up, and the partition
       keeps release 1.3's bench and power-up until the next RTL revision.
     - The ECO top's bench on RTL and netlist from random starts, and the
       README's open item for the partition.
   * - M3
     - The outcome of a W1C of SOURCE_ERROR in the cycle in which IRQ_EN is
       written was asked for, but the decoder writes one register a cycle,
       so the two are at least a cycle apart and the case cannot occur.
     - medium
     - The cases are an IRQ_EN write in the cycle of a set and in the cycle
       after, a W1C followed by an IRQ_EN write in the next cycle, and a set
       and a clear in one cycle (interface, Registers).
     - Directed runs of the ECO's bench.
   * - P1
     - The top catches 26 of 30 of sign-off's drawn mutants, exactly the bar.
       A new enable whose stuck value changes only power (a stuck-open gate on
       a valid-qualified datapath group) is a mutant that the locked bench
       cannot catch, and sign-off replaces it only where its proof finishes,
       which at the top it did not for an idle return-buffer select. One more
       survivor fails the release with no test that can be added.
     - high
     - The mutant check runs on the first gated RTL at both levels before the
       clock tree work. A new enable condition at the top stays only where the
       check keeps its bar, and no change of the draw removes a survivor.
     - Sign-off's mutants check at both levels on the first gated RTL and in
       the release run.
   * - P2
     - The SRAMs are already selected only on a granted read or a fill write
       (53% of the workload's cycles for a bank, 70% for the return buffer),
       so gating them saves nothing, and a bank's 3.1 mW is its read energy.
       A gated flop also keeps its D-pin power (2.33 uW for a fill FIFO entry
       at 0.7% clock duty against 7.65 uW clocked every cycle).
     - medium
     - The SRAMs are left as they are. Each group's saving is estimated as its
       clock power times the share of cycles in which it does not load, less
       its D-pin power at its source's toggle rate.
     - The baseline table and each change's estimate against its measured
       saving in the power recovery record.
   * - P3
     - The buffer count pointed at the wrong place: 845 buffers below the
       existing gates draw 0.79 mW with 2.75 sinks a leaf, while the ungated
       tree's 762 buffers draw 6.86 mW. New gated nets add leaves, so the
       count rises while power falls.
     - medium
     - The tree is budgeted by branch in mW, gated and ungated, the cluster
       settings follow the spread of the gated flops, and the buffer count is
       reported but is not a goal.
     - The tree by branch before and after in the power recovery record.
   * - P4
     - The timing budget assumes SRAM clocks 0.3 to 0.5 ns ahead of the
       registers, but release 1.4 has none: bank 1's clock arrives 42 ps
       after the capture flop of the partition's worst path. An advance takes
       its time from the SRAM input paths (A_MEN from the arbiter, +0.638 ns).
     - medium
     - The SRAM clock pins leave the clock net before the tree is built and
       are joined to an upper tap afterwards, with the advance chosen from the
       read and input budgets. It is the first means to raise hold at the SRAM
       address pins, which set both levels' fast-corner hold.
     - Sign-off's setup at slow and hold at fast at both levels, and the SRAM
       clock arrivals in the power recovery record.
   * - P5
     - A rule that enables never come from the arbitration's late logic
       forbids the largest group, since every stepper enable follows
       ``c2_free``, and registering it moves the stepper by a cycle, which
       the cycle-exact runs reject. The output slices' ``out_data`` loads
       under ``pixN_ready``, which the workload holds high, so its gate saves
       nothing, and its enable lies on the top's two worst paths.
     - medium
     - Enables are judged by slack: each gate's gating check at the slow
       corner after the tree keeps the flow's stage margin. ``out_data`` keeps
       its mux, and only ``skid_data`` is gated in the slices.
     - Sign-off's gating checks at the slow corner and the top's setup at
       slow.
   * - G1
     - The first budget of the 170 MHz grade took sign-off's readings alone.
       The flow reads 0.11 to 0.18 ns less on the same register paths
       (partition +0.256 against +0.374 ns at 6.45 ns), and flat chip timing
       is lower still on the pixel ports (+0.107 ns, ``pix3_ready`` to a
       slice's ``skid_data``), which the table left out. At 5.88 ns the ready
       row at +0.02 ns in sign-off is -0.09 ns flat, and endpoints at +0.60
       to +0.75 ns that the table left out land at -0.15 to +0.03 ns, so CI
       and the own flat check fail on what sign-off passes.
     - high
     - Every row is budgeted on the lowest of sign-off, the flow and flat
       timing, the flat path has its row, every endpoint under 0.75 ns at
       6.45 ns is in scope, and the SRAM advance aims are set on the flow's
       reading (plan, Speed grades).
     - ``make groups`` on release 1.5 and on the release layouts, flat
       timing at both periods, and sign-off of ``ldc_cam_170`` and
       ``ldc_top_170``.
   * - G2
     - A gating check loses the full 0.57 ns at 5.88 ns: release 1.5's mesh
       row gate goes from +0.554 to -0.016 ns against the partition tree
       stage's 0.10 ns, and the return buffer's odd gate from +0.527 to
       -0.043 ns against the top's 0.30 ns. Moving a gate among its flops
       does not shrink the tree below it. The plan still described
       ``skid_data`` as gated from ``pixN_ready``.
     - high
     - Every gate is listed with its check at both periods. A short gate
       takes its enable a stage earlier where no transfer moves, or is split
       by leaf cluster, or goes with its mux restored and its power counted.
       No gate takes its enable from a pixel port, and the slices keep their
       muxes.
     - The gating checks of ``make groups`` and of the clock tree report at
       both periods, and sign-off's setup items at both grades.
   * - G3
     - Before the tree the clocks are ideal and the SRAMs have no advance, so
       the 416 bank and mesh-buffer read paths read about -0.32 ns at
       placement against its +0.20 ns margin, and the return buffer's 96 at
       -0.04 ns against the top's 0.40 ns. Placement repair then upsizes
       around paths that it cannot mend and spends the power headroom.
     - high
     - Before the tree, the functional constraints give each SRAM clock pin a
       latency of minus its aimed advance, dropped once the tree is built and
       the constraints are read again with propagated clocks. Each SRAM's aim
       is stated and its built advance reported on the extracted layout.
       Release 1.6 did not build the drop: reading the constraints again
       leaves a pin latency in force, so its tree stage repaired the read
       paths 0.58 ns off. Release 1.7 takes the latency off explicitly.
     - The placement stage's report at 5.88 ns, the SRAM advance by SRAM in
       the clock tree report, and the margin check at both periods. Since
       release 1.7 the tree stage's log shows the latency taken off and, for
       each SRAM, its clock arrival and the clock of its worst read path's
       capture register, and the release 1.7 run's margin check covers the
       drop.
   * - C1
     - CI's flow check timed both corners on the nominal extraction, about
       12% less capacitance than the slow corner's, and passed release 1.6.
       The flow's own timer read -0.015 ns at ``pix0_valid`` on the
       extraction at maximum RC.
     - high
     - The flow check times the slow corner on the maximum RC extraction and
       the fast corner on the minimum RC one, on the flow's cell Liberty;
       negative slack fails unless the pending list names it. On release
       1.6's top sign-off's timer reads +0.005 ns there: the layout tool's
       timer takes the output reference register's early clock with
       pessimism removal, 0.155 ns lower on ``pix0_valid``, and that reading
       is held by the margin check (C2).
     - CI's flow check at both RC corners, seen failing with the slow
       extraction's capacitance at 1.30; the margin check of the release
       run.
   * - C2
     - Where repair binds, a stage's estimate sits at its margin. The top's
       placement estimate at 5.88 ns was +0.381 against 0.40 and its
       extraction -0.015 ns, a gap of -0.396 inside 0.40 by 0.004 ns. A
       margin set from WNS gaps of layouts built at that margin grows with
       it.
     - high
     - The check stays on WNS. A stage whose estimate is at most 0.02 ns over
       its margin counts as repair bound and then asks for an extracted WNS
       between zero and twice the margin. A new margin comes only from the
       per-endpoint differences of endpoints that no later repair touched,
       on three layouts of the release at each level.
     - The margin check at both levels and grades (release 1.6's top at 5.88
       ns now fails it); the margin table and its derivation layouts
       (``make classes``).
   * - C3
     - The thinnest flat port paths at 5.88 ns were the outputs
       (``pix0_valid`` +0.005 ns) ahead of the ready inputs (+0.061 ns), and
       a later slice clock takes from the outputs what it gives the ready
       window. The window also left out 5% OCV and the flow's extra input
       hold, each larger than the +0.05 ns aim.
     - high
     - Outputs and ready inputs are budgeted together per slice with OCV and
       the flow's real hold targets. The outputs' extra hold repair stays
       only where flat output hold lacks room over 0.10 ns, and the slices'
       clock delay sits in cells beside them.
     - Flat timing at 5.88 ns per port group, and the flow's own reading in
       the margin check.
   * - C4
     - A fit judged on the next layout is stale once the top is built again,
       and the top is built again from synthesis whenever the partition's
       views change. Release 1.6's band alone took Metal4 C to 0.897.
     - medium
     - The partition is settled first and its views frozen, then the top's
       changes are made, and the top's fit is taken last, on a layout with
       everything else final. The release layout is built with it and
       judged.
     - The wire correlation check of the release run at both levels, and
       the fit table's fitted-on and judged-on runs.
   * - C5
     - The partition's bench is the top-level bench around ``dut.u_cam0``,
       so an extra bench without an instance key might serve only the top's
       draw and leave the partition's survivors.
     - medium
     - The extra bench is tried on ``ldc_cam`` first, with ``signoff
       validate`` and then a run of the bench and mutants checks. Where it
       cannot reach the partition, the survivors stay listed.
     - Sign-off's mutants check on ``ldc_cam`` with the extra bench.
