.. ============================================================================
.. design_review.rst : plan review findings, fixes and coverage
.. ============================================================================

=============
Design Review
=============

1. Review of the architecture
=============================

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it. Every finding is a case that
fails. Section numbers refer to the datasheet, Eight-Tile LUT Emulation
Cluster.

Every bench run named below passes on the RTL, as do the four-state reset
simulation and the latency measurement (4 cycles on all 80 pairs). For
DR-6 the congestion map of the current tile's global route is committed
(run r10, with no overflow at a 0.10 layer adjustment and detailed routing
to no marker). For DR-9 the cluster's global route has no overflow once
the router's halving of M6 over the tiles is taken out (runs r08 and r11,
map committed), and run r25's, with no M6 adjustment, keeps every bus net
on the band at about 70% of its free tracks over tiles 0 and 4. For DR-10
the routed tile's shift-mode hold at FF, with no ECO, is +1.3 ps in the
project's sta check and -4.1 ps in sign-off's shift mode, which keeps the
D-pin checks (run r10).

For DR-8, flat timing on the routed cluster (run r13) shows the finding
again despite the fix. The paths between tile 3 and the column miss setup
at SS by up to 68.4 ps outbound and 72.2 ps inbound, and tile 7's by
94.0 ps, because each stage of a far bus over a tile takes 140 to 220 ps.
Run r15 puts a BUFx12f repeater in every channel from the tile's pins to
the column, and its global route reads 0.0 ps of setup at SS without the
scan hops (on a lockup latch that borrows time, with +3.4 ps on the worst
flop path). Run r18, routed and timed flat with the tile of run r17, still
misses at SS by 11.2 ps on tile 3's selects and by 19.8 ps into tile 7,
so the finding stays open.

For R2-1, run r13 times shift with ``scan_en`` left free, so that the
gated registers are timed. Setup is met at both corners, and hold misses
by 62.4 ps at SS and 14.1 ps at FF on the near tiles' buses, as in
``func``.

The findings are listed below, each with its fix and the run that must
show the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A write in the first cycle after ``rst_n`` rises was dropped with
       an OKAY response, because the slave left reset together with the
       tiles.
     - serious
     - The slave, packetizers and run control leave reset from the
       column's first reset register, and the tiles leave it before the
       first flit can reach them (section 4.1, completed by R2-4).
     - reset
   * - DR-2
     - Reset with the cluster stopped left about 2,200 flops a tile
       unknown behind the closed core gate, ``net_out_sel`` among them.
     - serious
     - The registered reset forces every tile and column clock gate open
       (section 2.7).
     - four-state reset simulation, reset
   * - DR-3
     - START written in the cycle after the last beat let the first steps
       read context before the last word was written.
     - serious
     - A start waits until every packetizer has been idle for three
       cycles, and STATUS.LOAD_BUSY shows it (section 4.5).
     - start_after_load
   * - DR-4
     - A restart evaluated the memory outputs left from before the stop,
       which the macro models drive unknown while idle.
     - serious
     - Every start fetches the context again, and the net-state read words
       are kept in a hold register across the stop (section 4.2, in the
       form set by R2-2 and R2-3).
     - stop_restart
   * - DR-5
     - Two linked clusters started by writes one cycle apart saw the link
       latency as 8 steps one way and 10 the other.
     - serious
     - A timebase cleared by ``rst_n``, start and stop written as timebase
       counts, and ``rst_n`` on the same edge at every cluster (section
       4.3).
     - latency simulation, timed_start
   * - DR-6
     - With the reserved band over the port-side memory row, a facing pair
       had about 778 nets to escape through about 467 tracks on M3 and M5.
     - serious
     - The band and the port field lie in the middle of the tile, clear of
       both memory rows (section 9.1).
     - tile global route congestion map
   * - DR-7
     - A load in address order sent one beat a cycle to one tile over a
       channel that carries one beat in six cycles.
     - serious
     - A one-beat holding register per packetizer with wait states, and
       the tile index in HADDR[4:2] (sections 4.4 and 4.5).
     - workload, load_one_tile
   * - DR-8
     - With 0.30 ns inside and 0.70 ns outside, both levels met their
       budgets while the flat path from tile 3 missed by about 50 ps at SS.
     - moderate
     - The period is split 0.27 ns inside the tile, 0.62 ns for the
       cluster's wiring and 0.05 ns for the derate between the levels,
       and each level's own check keeps 0.03 ns of setup uncertainty
       (section 10.1).
     - flat timing at SS and FF
   * - DR-9
     - Over tile 0, 657 signals met 580 usable M6 tracks at the stock strap
       pitch and layer adjustment.
     - moderate
     - M6 straps at 10.8 um in the band, which leaves 899 free tracks by
       run r25's band report (890 to 893 with M6's spacing beside a wide
       strap, DR-19). The cluster's global route gives M6 no capacity
       adjustment, the middle channel takes no bus net, and the band
       report stops the stage before detailed routing if any bus net
       leaves the band (section 9.2).
     - band report at the cluster's global route
   * - DR-10
     - With ``scan_en`` held at 1 in the flow, about 2,480 flops a tile are
       unclocked behind the ICGs and get no shift hold repair.
     - moderate
     - The flow's SDC leaves ``scan_en`` free, and only the sign-off modes
       hold it by case analysis (section 13).
     - shift-mode hold at FF on the routed tile
   * - DR-11
     - A burst that covered part of a word, or a patch of one beat, made
       the loader write the word with stale beats.
     - moderate
     - Eight beat-valid bits, and ERROR for a beat of another word while
       one is partly filled and for any narrow write (section 2.6).
     - partial_words
   * - DR-12
     - The output selector saw step ``s``'s LUT results beside step
       ``s+1``'s received bits.
     - minor
     - ``rx_delay_q`` holds the received bits for one more cycle
       (section 2.3).
     - relay
   * - DR-13
     - The read-back for step ``s+2`` cannot return the word that step
       ``s`` writes.
     - minor
     - None in hardware, because a relay LUT carries the value. The
       read-back distance is stated for the schedule compiler (section 7).
     - read_write_same

2. Review of the revised run control
====================================

The revised run control, reset and scan sign-off were reviewed in the
same way. The cases found are listed below with their status.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 27 16 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - Sign-off in ``shift`` never times the clock-gated registers,
       because OpenSTA passes no edge through an ICG whose test enable is
       held at 1.
     - moderate
     - A flat timing run in ``shift`` with ``scan_en`` free at SS and FF on
       the final parasitics, failing if any scan flop is unclocked
       (section 13).
     - that run
     - open, to be run in the first full pass
   * - R2-2
     - Stop, reload and start ran one step with a context word of the
       wrong schedule.
     - serious
     - The datapath freezes only after step N-1 is evaluated, and every
       start fetches word 0 again with word 1 behind it (section 4.2).
     - stop_restart, clear_reload
     - fixed, bench run passes
   * - R2-3
     - A net-state read repeated after a stop could return the word
       written since, not the one read before the stop.
     - serious
     - A 128-bit hold register keeps the last read and feeds the first
       advance edge after the restart (section 4.2).
     - stop_restart
     - fixed, bench run passes
   * - R2-4
     - An AHB transfer in the first cycle after ``rst_n`` rose was still
       lost.
     - serious
     - The address-phase registers are cleared by ``rst_n`` directly
       (section 4.1).
     - reset
     - fixed, bench run passes
   * - R2-5
     - Waiting for idle packetizers could delay a timed start in one
       cluster and break lockstep without any sign.
     - serious
     - A timed start is never delayed. It is cancelled with
       STATUS.TIMING_ERROR instead (section 4.3).
     - timed_start
     - fixed, bench run passes

3. Review of the track grid, band and column tree change
========================================================

The change that puts the cluster on a common track grid was read against
Eight-Tile LUT Emulation Cluster, Eight-Tile LUT Emulation Cluster Interface
and the locked limits before its runs are relied on. It places the tiles on
an 8.64 um grid with placement blockages over the edge strips, blocks the
tile's abstract to its edge with windows at the pins, shares the column's
clock trunk ahead of its clock gate and gives M6 no capacity adjustment
behind a band report that gates detailed routing. It also reads the SDC
again after the global route's parasitics, raises the hold margin to 20 ps
at both corners, sets M7 at 5.4 um and M8 at 12.5 um, and times the finish
on the Verilog-linked netlist. The registered AHB-Lite outputs of run r26
were read with it. Run r25's record stops before its detailed route, so no
figure below comes from a routed layout of this change. Section numbers
refer to the datasheet, as above.

The findings are listed below, most important first, each with its
resolution or the question left open and the run or test that must
settle it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - ID
     - Finding
     - Severity
     - Resolution or question
     - Run or test owed
   * - DR-14
     - The hold margin of 20 ps and the hold gate of 0 ps at global route
       are short of what extraction takes back on the AHB inputs. Run r18
       lost 43.1 ps at SS (``ahb_hwrite``) and 28.3 ps at FF
       (``ahb_haddr[6]``) between global route and sign-off. The shared
       trunk should narrow the part of launch against capture (12.2 ps at
       SS, 5.9 ps at FF), but the data paths' part (33.0 and 14.9 ps) and
       the two-corner reference pick at FF (7.6 ps) remain. Against run
       r25's +26.3 ps at SS and +20.0 ps at FF, the same losses would
       leave about -7 ps at SS and -3 ps at FF. The response flops of run
       r26 add endpoints on the same inputs through the address decode,
       and their hold has not been judged.
     - serious
     - Open. A hold repair after detailed routing, on the extracted
       parasitics with the SDC read after them, repairs what sign-off
       judges. Until that stage exists, the AHB input paths need a hold
       target at global route that covers the loss (about 55 ps, as run
       r18's comparison derives), which their setup slack allows.
     - sign-off slack (hold at SS, TT and FF) on run r26, with the AHB
       inputs' figures at global route beside it
   * - DR-15
     - The column's trunk and branches are balanced at SS only. The 14
       shared delay cells cannot part the gated and ungated trees, but the
       unshared parts can, the gate with the gated column site's own delay
       cells on one side and 8 BUFx2 on the other. Run r25 leaves them
       9.3 ps apart at SS (latest groups at 704.8 and 695.5 ps) and gives
       no figure at FF or TT, where sign-off's clocks check holds the port
       registers within 50 ps of their mean. The column's latency is mostly
       delay cells and the tiles' trunk partly wire, so the two also part
       from SS to FF, which moves the hold of column-to-tile paths at FF.
       The early balance of tile column 0's site (70 ps) now applies to no
       register, because every register west of tile column 0 is in the
       column's tree, and tiles 0 and 4's buses read hold of -0.1 to
       +18.6 ps at SS in run r18 flat.
     - moderate
     - Open. The clock tree stage must report the means and the spread of
       the gated and ungated column trees at SS and at FF, and the balance
       must be confirmed at FF. The early site offset is either removed or
       given to the registers that it was meant for.
     - sign-off clocks at SS, TT and FF on run r26, flat timing at FF on
       the column-to-tile paths and on tiles 0 and 4's buses
   * - DR-16
     - The power grid of run r26 (M7 at 5.4 um, M8 at 12.5 um) has no IR
       figure of its own. With M7 at 5.4 um alone, sign-off's ir check
       read 1.99% on run r18's layout, about 0.01 points inside the 2.0%
       limit. The check takes each tile's current in at one node near the
       tile's centre, so the figure follows that node's distance from the
       nearest M7 pair, and the tile pitch of 198.72 um (36.8 strap
       pitches) puts the four tile columns at four different offsets from
       it.
     - moderate
     - Open. The M8 mesh at 12.5 um should lower the figure, but a margin
       this thin cannot be carried over from another layout.
     - sign-off ir on run r26's layout
   * - DR-17
     - M6 takes no capacity adjustment over the whole die, not only over
       the band. The global route therefore credits every M6 track in the
       column and in channel 0, where the band's nets of both rows (1,262
       over tile column 0 in run r25) end in repeaters and stations. Their
       via stacks to M1 take M6 landing pads and end-of-line keep-outs
       that the global route does not model. The cost in detailed routing
       is not known yet.
     - moderate
     - Open. If the detailed route leaves markers or runs long in the
       column or channel 0, M6 takes a region adjustment there. The
       underflow that ruled one out (GRT-0113) arises over the band, where
       the straps leave no capacity, and not off the tiles.
     - detailed route of runs r25 and r26, markers and M6 usage by region
   * - DR-18
     - The band report's rule has gaps. An M6 box is judged only where it
       overlaps a tile, so a bus net that runs on M6 along the middle
       channel, beside the clock trunk, or along the south strip passes as
       on the band. A net that repair makes between two of its own buffers
       touches neither a tile pin nor a repeater, so it is not counted.
       The stage with the corrected rule has not run to its end, since
       run r25's tail was run by hand after the gate stopped.
     - moderate
     - M6 boxes outside the tiles' outlines count as off the band unless
       they lie in a channel between tile columns, and the report follows
       repair buffers back to the bus net that they split. The zero
       threshold stays.
     - global route stage of run r26 through to its guides, and the report
       seen to fail on an M6 detour along the middle channel
   * - DR-19
     - The band report's 899 free tracks count six tracks for each
       0.288 um strap and leave out the 0.072 um spacing that M6 keeps
       beside a wire that wide. Counted with it, each row's band has 890
       to 893 free tracks. The south row's M6 being off the cluster's
       tracks moves the count by at most two tracks and costs no pin
       access, because the signal pins are on M4 and ``clk`` is on M5,
       which both stay on track in both rows.
     - minor
     - Accepted. The 631 nets over tile 0 take 71% of the band rather
       than 70%. The report should print the figure with the spacing rule,
       once for each row.
     - band report of run r26
   * - DR-20
     - M7 straps at 5.4 um take about 23 of every 84 M7 tracks (28%,
       against 14% at 10.8 um), in the channels and the column as well as
       over the tiles, where M7 is the only vertical layer left to the
       cluster. The demand is light. Of run r18's 855 M7 signal segments
       and 1,717 V6 and V7 vias, 59 segments and 128 vias lie where the
       added straps run. Run r25's band figures were taken with M7 at
       10.8 um.
     - minor
     - Accepted if the global route of run r26 shows no M7 overflow and
       the band figures hold.
     - global route of run r26, M7 usage and band report
   * - DR-21
     - The finish times the cluster on the Verilog-linked netlist with
       every loaded driver annotated and reads its SDC after the SPEF, but
       both corners share one session. The port budgets' reference
       register is therefore picked once for both corners, where sign-off
       picks one per corner, and in run r18 the two picks lay 7.6 ps apart
       at FF.
     - minor
     - Each corner is timed in a session of its own, as sign-off does, or
       the finish's hold figures are read beside sign-off's.
     - finish of run r26 against sign-off's slack
   * - DR-22
     - Blocked to its edge with windows at the pins, the tile's abstract
       shows the routed tile's own shapes inside each window and blocks
       the rest, so the cluster is routed on what the tile's GDS holds.
       The cluster's abstract for the chip still stops 0.3 um inside its
       edge. It merges the cluster's wires and the tiles' obstructions into
       that ring, the north row's among them at 0.28 um from the edge, so
       it agrees with the cluster's GDS as well, but the hand-off's
       description of the two abstracts as made alike no longer holds.
     - minor
     - Accepted. The cluster's abstract keeps its ring, because the chip
       reaches the port pins through it, and the description is corrected.
     - sign-off routing and lvs on run r26 (run r18's short to a tile's
       edge metal), and the hand-off check of both abstracts
   * - DR-23
     - The new blockages cover the strips south of the south row (2.0 um)
       and east of tile column 3 (1.0 um). The north edge needs none,
       because the last row overlaps tiles 0 to 3 and no cell fits above
       them, and the foot of channel 0 belongs to that channel. The strips
       stay open to routing, so a long wire can still run along the die's
       edge beside a tile.
     - minor
     - Accepted. The band report takes a bus or scan net that runs along
       a strip on M2 to M5 as off the band, and no other net reaches the
       strips once no cell stands there.
     - guides of run r26, with no wire along a strip
   * - DR-24
     - Read against AHB-Lite, the registered slave is sound. Wait states
       carry OKAY, ERROR takes two cycles with HREADYOUT low in the first
       only, a refused transfer waits one cycle before its ERROR, the
       address phase is sampled only with HSEL and HREADY high, and
       HREADYOUT is 1 from the first edge of reset. The responses of
       section 4.4 and of Eight-Tile LUT Emulation Cluster Interface,
       section 5, match the RTL. The bench, however, always returns the
       cluster's own HREADYOUT as HREADY, so a transfer to the cluster held
       in its address phase by another slave's wait states is never
       simulated, although the new response flops decode the address
       phase on HREADY.
     - minor
     - A bench case in which HREADY is held low for a few cycles, as
       another slave would hold it, with a transfer to the cluster waiting
       and with one to another slave (HSEL low) in its place.
     - that bench case, then bench, coverage and mutants
