LOBSTER-BIN design review
=========================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it, each working concrete cases through the plan.
A second reading of the plan and the requirements added the cases R1 to R6. The
table keeps each failing case, its severity, the fix that is now in the
specification, and the testbench run or layout run that covers it. Bench runs
are named by their plusargs (``test=NAME``) and layout runs by their record in
``runs/``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A registered ``mem_ready`` halves the memory port: beat 0 of a block is
       taken at edge k, the block learns it a cycle later and offers beat 0
       again. Avoiding the duplicate caps the port at 0.5 beat a cycle against
       the 0.88 needed.
     - serious
     - ``mem_ready`` drives the load enables of a two-entry output stage at the
       pins, and ``rnd_ready`` likewise on the handoff port.
     - ``test=workload`` (cycles per triangle with the port always ready);
       ``test=backpressure`` (``mem_ready`` toggling every cycle, no beat lost
       or repeated); slow-corner slack of the ``mem_ready`` and ``rnd_ready``
       paths in the first full layout run
   * - 2
     - The 12-cycle latency fails under load: a full-screen triangle ahead, a
       list closing ahead, or a stalled memory port delays the first append
       far beyond 12 cycles.
     - serious
     - The first tile holds the completing vertex and the walk starts there.
       A triangle is launched only when the walker, the lane queues and the
       output queue of its first tile's lane can finish its first append in
       time, and the last beat of the vertex is accepted only after the
       launch.
     - ``test=workload`` (full-screen triangle then a small one, a list started
       while the previous one closes, a stalled memory port);
       ``FIGURE vertex_to_block_cycles`` in every run
   * - 3
     - A one-sided reset turns the other side's toggles into false transfers:
       ``rst_n`` returns the list-done toggle to 0 and the fabric raises
       ``irq`` for a list that never ended; ``hresetn`` returns the apply
       toggle to 0 and the core applies defaults; a snapshot pending at
       ``rst_n`` is never answered.
     - serious
     - Each domain's reset state is synchronized into the other. Receivers
       follow the toggle level without acting while the far side is in reset
       and for two cycles after, and pending requests are cancelled.
     - ``test=core_reset`` and ``test=fabric_reset``
   * - 4
     - After ``rst_n`` alone the core runs with the default configuration and
       writes a list at the default addresses.
     - serious
     - At the release the fabric applies its staged bundle again, and
       ``vtx_ready`` stays low until it is copied and the tail tables are
       cleared. After ``hresetn`` the staged bundle holds the defaults.
     - ``test=core_reset`` (``rst_n`` in mid-list, then a full list checked at
       the programmed addresses); ``test=fabric_reset`` (``hresetn`` in
       mid-list, registers written without ``APPLY``, then ``rst_n``: the next
       list uses the defaults)
   * - 5
     - An AHB access in the first cycle after ``hresetn`` is lost when a
       synchronizer keeps the slave in reset for the master's first address
       phase.
     - serious
     - ``hresetn`` drives the fabric flip-flops directly, with recovery and
       removal timed against ``hclk``.
     - ``test=fabric_reset`` (write and read-back in the first cycle after the
       release); recovery and removal slack in the first full layout run
   * - 6
     - A closed block does not say how many slots are valid: six opaque
       pointers, then two translucent ones, and the closing block carries four
       stale pointers.
     - moderate
     - The link word carries the count of valid pointers (0 to 7).
     - ``test=order`` (two lists on one tile, the second shorter)
   * - 7
     - The handoff can overtake the last parameter record left in a partly
       filled beat.
     - moderate
     - The parameter writer flushes its partial beat at end of list, and the
       handoff waits until it is accepted.
     - ``test=short`` (last record ending mid-beat, order of memory writes
       against the first handoff record)
   * - 8
     - The configuration bundle can be captured torn by a register write
       during the copy.
     - moderate
     - Apply copies the registers into a staged bundle, held until a return
       toggle clears ``APPLY_PENDING``.
     - ``test=config`` (register write during a list after an apply); the
       crossing listed as qualified in sign-off
   * - 9
     - Cell and area estimates were low for SG13G2, which has no full-adder
       cell.
     - moderate
     - Estimates raised and the outline left to the first synthesis.
     - first synthesis with scan (cells per unit); utilization at placement
       and on the routed database
   * - 10
     - Ties and hold were half counted: 2,720 macro pins on their own tie
       cells and about 440 SRAM input nets with delay cells.
     - moderate
     - Tie list per macro type with ``B_DLY``; about 6,000 cells added in
       layout carried in the budget.
     - cell counts by kind after placement and after routing in the runs table
   * - 11
     - One triangle per three cycles holds only within long strips.
     - minor
     - The figure holds from the sixth triangle of a strip to its last, in
       strips of at least 64 vertices whose tiles no earlier strip of the list
       has written; strip starts and ends of list are reported apart.
     - ``test=workload``
   * - 12
     - The die was not 1.6:1, because the ratio was applied to the core.
     - minor
     - The die is 1.6:1 and the core is derived from it.
     - floorplan check in CI
   * - R1
     - With the allocator exhausted, a tile with six pointers cannot take a
       seventh, the acceptance rule refuses every later vertex, the
       end-of-list beat waits behind it and the list never closes.
     - serious
     - The full block is written with the end mark and count 7, the tile's
       chain ends there, its later pointers are dropped and counted, and the
       list closes normally.
     - ``test=overflow``
   * - R2
     - The acceptance check ignored triangles in flight: four triangles
       accepted three cycles apart each fill a block in lane 0 while
       ``mem_ready`` is low and the output queue has one free entry, and the
       second fill stalls the lane.
     - serious
     - A lane issues an append only with an output-queue entry reserved for
       every issued append that may still fill. A triangle is launched only
       when the lane of its first tile has more free entries than the appends
       ahead that may fill plus the windows still to come. An append within
       six of its tile's last fill cannot fill and takes no entry. The output
       queue holds six blocks.
     - ``test=overflow`` (lane 0 fills with ``mem_ready`` low);
       ``test=workload`` (throughput with the reservation in force)
   * - R3
     - A fabric reset can reach the core as an apply: the apply toggle returns
       to 0 one cycle before the reset state arrives through its own
       synchronizer, and the core later copies a bundle of reset values. An
       apply already waiting for the end of a list fails the same way.
     - serious
     - A receiver acts on a toggle only after two further cycles in which the
       far side is seen out of reset, and an apply seen but not copied is
       discarded when the fabric enters reset.
     - ``test=fabric_reset`` (apply pending at the reset); the one-cycle skew
       between synchronizers is not reproduced in RTL simulation, so the
       argument for it rests on the rule above
   * - R4
     - An off-screen completing vertex at (-100, 900) with (1100, 700) and
       (1100, 900) leaves its clamped tile uncovered, so its first covered tile
       is written about ten windows later, and the plan reported the case
       apart from the locked figure.
     - serious
     - The last beat of an off-screen completing vertex is held until the
       append of its first covered tile is in its lane and every lane has an
       output-queue entry to spare beyond its appends that may fill, or until
       that append is written, and the case counts in the locked figure.
     - ``test=large`` (off-screen completing vertices, figure reported
       separately and within 12; then completing vertices above the screen
       behind a full lane 0 output queue with ``mem_ready`` at one edge in
       four); ``make bench-tiles2`` (screen-covering triangles with
       ``TILES`` of 2 and ``mem_ready`` at 70%)
   * - R5
     - Prefetched blocks survive a configuration change: frames alternate list
       regions A and B, the lanes still hold blocks from A in frame 2, and
       frame 3 hands the same blocks out again.
     - serious
     - At the copy of a bundle the allocator restarts at the new base and every
       prefetched block is discarded and refilled. The next list waits for the
       copy.
     - ``test=config`` (regions A, B, A)
   * - R6
     - The skid buffer took the last beat of a completing vertex before the
       acceptance check, so the geometry engine saw it accepted while it
       waited behind a full-screen walk.
     - serious
     - ``vtx_ready`` is computed one cycle ahead from the acceptance
       conditions, so the last beat of a completing vertex is never taken
       until its triangle has been launched.
     - ``test=workload`` (full-screen triangle followed by a small one)

Checked and sound
-----------------

The reviewers worked through and found sound: tile banking (192 of 256
entries, one tile per lane in every 2x2 window), at most two walker cycles for
boxes of up to four tiles, forwarding from the two appends ahead, the widths of
the edge functions, the port budget arithmetic, the SRAM read slack (about
1.0 ns after setup), SRAM input hold costing no setup, the channel tracks, the
pin counts per edge, the static IR-drop estimate, and the size of a flat run on
one machine.

Layout results for the findings
-------------------------------

The layout half of findings 1, 5, 9, 10 and 12 was measured on run R9 (RTL commit 58ddc1f, the
frozen RTL, on the locked outline; R9 signs off). Slacks of findings 1 and 5 come from R9's final
database with sign-off's extracted parasitics of the slow and fast corners and the project's SDC,
one corner to an OpenROAD session, and removal from sign-off's own report. Cell counts come from
``scripts/cell_kinds.tcl`` on the same database. The figures of R7 are in ``runs/r7_closure.rst``,
those of R4 and R3 in ``runs/r4_release.rst``, those of R2n in ``runs/r2_release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - #
     - Measurement
     - Result
   * - 1
     - ``mem_ready`` and ``rnd_ready`` into their output stages, setup slack
     - R9: ``mem_ready`` +0.033 ns at the slow corner into ``u_mem_port.mem_data[23]``
       (+1.387 ns at the fast; R7 +0.035 ns, R4 -0.085 ns); ``rnd_ready`` +0.594 ns at the slow
       corner (+2.561 ns at the fast; R7 +0.596 ns). Sign-off's own setup report of R9 reads
       +0.0677 ns as its worst at the slow corner, on another path; the 35 ps between the two on
       the ``mem_ready`` path were not traced
   * - 5
     - recovery and removal of ``hresetn`` against ``hclk``
     - R9: recovery +7.665 ns (slow) and +10.249 ns (fast); removal +0.636 ns (slow) and
       +0.191 ns (fast) by sign-off; R7: +7.676, +10.254, +0.630 and +0.187 ns
   * - 9, 10
     - cells by kind after routing
     - R9 routed: 40,800 logic cells, 6,040 inverters, 320 other buffers, 15,957 flip-flops,
       112 clock gates, 6,570 clock-tree cells, 12,366 repair and 3,172 hold buffers, 3,457
       ties, 959 antenna cells, 16 macros (89,769 without the 264,943 fillers). R6 had 17,305
       ties and 5,312 hold buffers
   * - 12
     - die ratio in the floorplan check
     - 3,316.8 x 2,073 um, 1.600:1, in R9; the check has passed in every run from P3 on

Clock tree plan
---------------

The clock-tree plan of release 1.1 (LOBSTER-BIN floorplan, Clock tree) was reviewed by a reviewer
who had no part in it, against the requirements, the specification, the floorplan and R9's clock
report, working stage delays from the kit's Liberty by hand. No tool was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The latest registers, those of the 88-register gates, are 2.18 ns from the pin at slow in
       T5 against the aim of about 2.0 ns. The root edge of 1,894 um takes 0.57 ns with its two
       buffers; the double-width rule recovers at most about 0.12 ns once routed.
     - serious
     - Not yet taken. The ``clk`` pin at the middle of the north edge (x about 1,658 um) would
       shorten the root edge to about 1,015 um and bring the latest registers to about 2.0 ns,
       but it changes the block's pin plan, which the integration notes give at x = 2,501 um.
       R13, with the pin unchanged, read the latest register at 2.212 ns at its clock-tree
       stage, and 2.169 ns routed with every net extracted (T11, no derates).
     - R13; open (pin position not changed)
   * - C2
     - The upper levels join items across a macro column by their straight distance, but no
       designed net can cross a column upright (Metal4 is blocked over the SRAMs, Metal5 runs
       east-west). A 300 um edge between two channels of one lane routes at least 1,060 um and
       drives about 107 fF more than its buffer was sized for, 0.06 to 0.09 ns late.
     - moderate
     - Taps in a channel join the tree at the channel's spine end: they are grouped and their
       parents placed as if they stood 10 um into the spine at their own y, and each edge into
       a channel is sized on its length along the channel. Taken after R12, which ran without
       it. On R11's placement (T7) the estimate then reads 2.084 to 2.271 ns at slow against
       T5's 1.997 to 2.184 ns, the difference being the route round the macros.
     - T7; R13 ran with it (SRAM clock pins 1.744 to 1.902 ns at its clock-tree stage against
       R12's 1.867 to 1.928 ns)
   * - C3
     - Nothing times or balances the tree after routing. Release 1.0's tree grew by 0.21 ns of
       spread from its estimate to R9's extraction, which would put T5 at about 0.40 ns.
     - moderate
     - A tap-balancing pass on the first extraction of the routed repair, with a limit on the
       routed spread. Not yet taken: R12's routed database, extracted, reads 0.252 ns of spread
       at slow against 0.173 ns at its clock-tree stage, and R13's tree routed and fully
       extracted (T11) 0.266 ns against 0.211 ns, within the aim of about 0.4 ns.
     - R12's and R13's routed clock reports; open
   * - C4
     - The Metal4 and Metal5 range applies to every clock net that clocks no register, about
       3,000 nets with the builder's upper nets, the tap nets and the delay chains, each climbing
       from Metal1. The 51 designed nets keep a non-default rule through global routing, where an
       overflow restarts the router once per such net.
     - moderate
     - Read the layer use and overflow of R12's global route before the rule and range are kept.
       R12's global route had no overflow (Metal4 10.3%, Metal5 7.7% of resources), the 51 rule
       nets kept their rule, and the leaf nets stayed on Metal2 and Metal3.
     - R12's global route
   * - C5
     - The root buffer drives 283 fF against the sizing table's 280 fF, since the stage limit is
       2,000 um against the table's 1,870 um, and the top node's input slew is about 0.17 ns
       against the 0.13 ns aim.
     - minor
     - Size each stage with its wire's Elmore delay and far-end slew, or limit stages to about
       1,000 um. Not yet taken.
     - open
   * - C6
     - The balancing step took 0.15 ns per delay buffer, which is its delay at 0.15 ns input
       slew and 8 fF, against 0.102 to 0.110 ns in a chain. The first pass fell about 30% short
       and a tap could still stand 0.12 ns early.
     - minor
     - The unit is 0.105 ns, so a tap ends within about 0.05 ns of the latest after rounding.
     - R12
   * - C7
     - Every builder subtree has an ``sg13g2_buf_8`` root, one driving 43 fF where an
       ``sg13g2_buf_4`` suffices, each tap buffer drives only that root, and ``hclk`` has a
       level with one child at the same point.
     - minor
     - Let the builder size its root by load and leave out one-child levels. Not yet taken.
     - open
   * - C8
     - The plan adopted T5 without the typical clock-pin slew, setup and hold after repair, clock
       power or a routed figure.
     - minor
     - The aims stand as the limits (spread about 0.4 ns, clock-pin slew within 150 ps at typical
       with margin, setup and hold met). R12 measured the routed spread and the first round of
       its routed repair; R13 gives the final database's figures and its sign-off.
     - R12, R13

Checked and found sound: the sink and level counts, the wire values from the platform's layer
data, the buffer table against the slow Liberty, the SRAM read path's gain from the early SRAM
clock (read data leaves 1.36 ns at slow) with hold-padded SRAM inputs, the clock gates' enable
timing (about 6 ns to spare), the leaf slew (about 0.063 ns at typical for an ``sg13g2_buf_4``
on eight registers), the port-register spread against the 0.5 ns port-skew limit, the estimate's
split of clock wire values between leaf and upper nets, the rule's width and spacing against the
technology LEF, the ECO's hold on every clock cell and net, and the power of 4,882 clock-tree
cells against 6,570.
