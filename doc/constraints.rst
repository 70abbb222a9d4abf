Constraints
===========

Both levels are timed at the slow corner (1.08 V, 125 C) with the Grade 1 set-up on top of the
usual on-chip variation, and checked for hold at the fast corner. Each level has one SDC file per
mode and a common file for what the modes share.

==========================  ================================================
File                        Content
==========================  ================================================
``slowtime_func.sdc``       top, functional mode
``slowtime_shift.sdc``      top, scan shift
``slowtime_common.sdc``     top, uncertainty, Grade 1 set-up, drivers and loads, register port crossings
``rx_channel_func.sdc``     partition, functional mode
``rx_channel_shift.sdc``    partition, scan shift
``rx_channel_common.sdc``   partition, uncertainty, Grade 1 set-up, drivers and loads
``grade_125.sdc``           core period of the 125 MHz grade, 8.0 ns
``grade_140.sdc``           core period of the 140 MHz grade, 7.14 ns
==========================  ================================================

The two grades share every file but the grade file. Sign-off of a grade lists its grade file
before the level's mode file, and a mode file that is read with no grade before it sources
``grade_140.sdc``, the grade at which synthesis, the flow and the partition's views close both
levels. The core period and the crossing bound derive from ``core_period_ns``, and every other
figure is in ns and the same at both grades.

The files are read from the repository root, as sign-off and the flow do. They source the port
budget helper of the sign-off installation (``/opt/signoff/sdc.tcl``) and the generated Grade 1
file (``build/grade1/grade1.tcl``, or ``$GRADE1_TCL``), so ``scripts/grade1_setup.py`` must run
before anything reads them.

Clocks and modes
----------------

=========  ==========  ===========  =============================================
Clock      ``func``    ``shift``    Registers
=========  ==========  ===========  =============================================
core_clk   8.0, 7.14   40.0 ns      everything but the host side of the register port
host_clk   20.0 ns     40.0 ns      host side of the register port (top only)
=========  ==========  ===========  =============================================

=========  =============  ===========  ===========================================
Mode       ``test_mode``  ``scan_en``  Held by
=========  =============  ===========  ===========================================
func       0              0            ``set_case_analysis``
shift      1              1            ``set_case_analysis``
=========  =============  ===========  ===========================================

The two clocks are asynchronous, but no clock group is declared. Every path between them is
bounded instead (see `Exceptions`_), so a new crossing that misses the register port shows up as a
timed path between 8 ns and 20 ns clocks rather than disappearing.

Uncertainty is 0.24 ns for setup and 0.05 ns for hold on every clock in both modes. It covers
jitter and the skew that the tree builder leaves, since the clocks are propagated once the tree is
built.

Grade 1 set-up
--------------

``scripts/grade1_setup.py`` reads the installed kit and writes ``build/grade1/grade1.tcl``, which
every SDC sources after its clocks, and ``build/grade1/trunk_ndr.tcl`` for the clock step. It also
writes ``grade1.json`` with the values it derived, and prints them. The script only tightens, so a
kit value that is stricter than a target stands.

Derates
~~~~~~~

We derate early and late paths by 5% on cells and nets for on-chip variation, and add a further 4%
late on cell delays at the slow corner for aging over the 15-year mission profile. The aging factor
applies to a delay that is already derated for variation, so the two multiply:

* early, cells and nets: 0.95
* late, nets: 1.05
* late, cells, slow corner: 1.05 x 1.04 = 1.092
* late, cells, other corners: 1.05

The corner comes from ``SIGNOFF_ROLE``, which sign-off sets for every session. A session without a
role (the flow, with slow and fast Liberty loaded together, and synthesis) takes 1.092 everywhere.
This only adds hold pessimism at the fast corner. As an example, the 6.5 ns clock-to-output of the
512x64 SRAM becomes 7.1 ns.

Transition limits
~~~~~~~~~~~~~~~~~

The slow cell Liberty gives ``default_max_transition`` 2.5074 ns and the same value on every pin,
so the targets stand:

* data nets: 1.0 ns (``set_max_transition`` on the design)
* clock nets: 0.5 ns (``set_max_transition -clock_path`` on every clock)

Note that both SRAMs limit 14 of their inputs (address, data, mask, enables and clock) to
0.5952 ns in their own Liberty. That limit binds there and is checked from the Liberty, so the SDC
does not repeat it. Nets into SRAM pins need strong drivers or short wires.

Trunk rule
~~~~~~~~~~

The technology LEF gives Metal4 and Metal5 a minimum width of 0.20 um and a minimum spacing of
0.21 um. The trunk rule ``grade1_trunk`` doubles both, to 0.40 um wide at 0.42 um spacing on
Metal4 and Metal5. The clock step assigns it to every trunk net, from the top's root down to the
last buffer level, and keeps those nets on Metal4 and Metal5. The 0.24 um spacing that the LEF asks
of wires 0.39 um and wider is below 0.42 um, so the rule needs no wide-wire exception.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, through ``at_mean_arrival``. Before
the tree this is the clock itself. Every input is driven by ``sg13g2_buf_2``, clock inputs
included, and every output is loaded with 20 fF. Minimum input delays and external hold times are
0 ns.

Top, functional mode
~~~~~~~~~~~~~~~~~~~~

==================================  =========  ========  =========  ======================
Ports                               Direction  Clock     Delay      Edge
==================================  =========  ========  =========  ======================
``rfft*_valid/i/q/chirp/bin``       in         core_clk  3.2 ns     south
``rfft*_ready``                     out        core_clk  3.2 ns     south
``det_valid``, ``det_data``,        out        core_clk  4.4 ns     north
``det_last``
``det_ready``                       in         core_clk  4.0 ns     north
``tx_frame_start``,                 out        core_clk  4.0 ns     west
``tx_chirp_start``, ``tx_code``
``reg_req/write/addr/wdata``        in         host_clk  8.0 ns     north
``reg_ack``, ``reg_rdata``          out        host_clk  9.0 ns     north
``test_mode``, ``scan_en``,         in         core_clk  4.0 ns     north
``scan_in[18:0]``
``scan_out[18:0]``                  out        core_clk  4.0 ns     north
``scan_in[19]``, ``scan_out[19]``   in, out    host_clk  4.0 ns     north
``core_rst_n``, ``host_rst_n``      in         none      bounded    north
==================================  =========  ========  =========  ======================

Top, shift mode
~~~~~~~~~~~~~~~

Every port gets 10.0 ns each way. The host-domain ports (``host_rst_n``, ``reg_*``,
``scan_in[19]``, ``scan_out[19]``) count against host_clk, and all others against core_clk. The
reset pins are timed like data here, because ``test_mode`` bypasses the synchronizers and the pins
reach the registers directly.

Partition
~~~~~~~~~

The partition's ``func`` budgets are given and derived in the specification (Partition port
budgets) from the top's delays to each pin group on the 7.14 ns layouts, and are the same at both
grades. The scan pins meet the top's retiming flops, so their budgets cover the strip wire from or
to those flops only. ``core_rst_n`` is driven by the top's third reset stage, which is placed at the
pin, so the partition's reset tree gets the rest of the cycle for recovery.

In ``shift`` mode every port gets 12.0 ns of the 40 ns period. On ``scan_in`` and ``scan_out`` it
covers the path from the top's retiming flops over the strip to the pins and back. The pins that
come straight from the top's ports (``rfft_*``, ``test_mode``, ``scan_en``, and ``core_rst_n``,
which is the raw pin while ``test_mode`` is high) take the top's 10.0 ns and up to 2.0 ns for its
buffers and wires to the partition.

The sign-off configuration of the partition states these budgets as its own port limits. The sums
across the boundary are checked by the flat timing of both levels.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - func, both levels
     - scan and test are off in functional mode
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - shift, both levels
     - reset synchronizers bypassed and every scan flop shifting
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency`` and ``set_false_path -hold`` from
       ``u_register_port.host_request`` and ``u_register_port.hold_*`` to core_clk
     - both modes, top
     - the request and the held write, address and data registers cross from host_clk into core_clk
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency`` and ``set_false_path -hold`` from
       ``u_register_port.core_ack``, ``core_alive`` and ``core_read_data`` to host_clk
     - both modes, top
     - the acknowledge, core-alive and read-data registers cross back into host_clk
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency`` and ``set_false_path -hold`` from
       ``core_rst_n`` and ``host_rst_n``
     - func, top
     - the raw reset pins only reach the clears of the ``reset_sync`` stages in this mode

The crossing bound is one core period, which is the specification's longest bound on a crossing or
an asynchronous input. It is safe because a held word is not used before the level that qualifies
it has passed two synchronizer stages (two core periods in the core, 40 ns in the host). The hold checks are
removed because the receiving register is either a synchronizer's first stage or is loaded only
after the synchronized level arrives. The synchronizers are listed under the crossings of the
top's sign-off configuration.

The synchronized resets are timed like any other signal, with recovery and removal checked at
every register that they clear. No reset has a false path.

Variants for the flow
---------------------

Three environment variables change what the files set, each for one step of the flow:

=====================  =========  ========================================================
Variable               Value      Effect
=====================  =========  ========================================================
``SDC_TEST_PINS``      ``free``   the functional SDC leaves ``test_mode`` and ``scan_en``
                                  free, so that shift paths get hold repair at the
                                  functional clock
``SDC_NO_DRIVERS``     ``1``      no ``set_driving_cell``, for writing the partition's
                                  timing views (a driver on the clock port would enter
                                  every arc)
``GRADE1_TCL``         path       another location of the generated Grade 1 file
=====================  =========  ========================================================

Sign-off never sets them.

Checks run
----------

The early sign-off run (``signoff run --early``) passed the lock, sdc, constrained and exceptions
checks at both levels on the synthesis netlists, in both modes at all three corners. The top was
checked with the partitions' timing views from an early placement of the partition. The same
checks passed again on the placed layouts of both levels, before clock tree synthesis. The scan
ports drive nothing before the chains are stitched, so their budgets were read but not timed.
Slack, clock latencies and the reference pins that ``at_mean_arrival`` picks after the tree are
judged by the whole sign-off runs on the routed layouts of both levels (run records Whole sign-off 1
to 7 and Grade base 1).
