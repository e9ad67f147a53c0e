Top run t18: the register port's reset fix, laid out again
=========================================================

Run t18 lays out the RTL of commit ``2e9babf``, in which the register block
keeps the handshake of an acknowledged access through a core reset and the
register port raises ``rp_ack`` only after the synchronized acknowledge has
read low during the request. The flow is that of t17e (commit ``c500a6f``),
and the top's SDC gives the register files the slice's 0.90 and 1.10 cell
derate where their libraries are loaded, which no session of the top's flow
does. The run starts from an empty build folder on a new machine.

Slice
-----

The slice was built again first (``make grt-slice abstract-grt-slice
THREADS=6 ROUTE_THREADS=8``, then ``make final-slice``) and gave run s10's
figures at every stage: setup +10.7 ps at SS, hold +5.9 ps at FF and 26,977
cells, with the same layout picture byte for byte. Its detailed route took
4,824 s on 8 threads.

Tree and global route
---------------------

On 6 threads: synthesis 51 s (34,907 instances in the netlist that the cell list check reads),
floorplan 133 s, global placement 420 s, detailed placement 53 s, tree
1,258 s, global route 1,372 s.

===================  ==========  ==========  ==========
Stage                setup SS    hold FF     cells
===================  ==========  ==========  ==========
3_place (t18)        -96.2       (+21.3 SS)  53,109
4_cts (t17)          -17.6       +19.5       71,045
4_cts (t18)          -33.7       -11.0       71,114
5_1_grt (t17)        -20.8       -2.1        71,646
5_1_grt (t18)        -145.4      -50.2       71,477
===================  ==========  ==========  ==========

The global route left no overflow (t17: 78 at the west edge). Its timing
is worse than t17's, for two reasons that the global router's trunk
estimate shares (``runs/xbar_trunk.rst``, Trunk layers). At global route
the east slices' clock pins read 364.6 to 378.5 ps at SS and the west ones
298.2 to 313.3 ps (at the tree stage, on placement parasitics, all eight
lay within 272.0 to 283.8 ps), since ``clock_trunk_east`` is timed at
202.8 ps. The detailed router follows the M6 guides that
``flow/xbar/trunk_route.tcl`` puts in, so this spread is not the one that
is built. The flat mean then lies 51.1 ps after the reference register at
SS (t17: 27.2 ps), and the input budgets are tightened by that much::

    flat_mean: core_clk at SS: 46095 registers, 36536 of them in blocks' views; mean 613.0 ps, the session's own 565.9 ps
    flat_mean: reference u_cmd_arbiter.g_credit[6].u_bank.count[20]$_SDFF_PN0_/CLK at SS arrives at 561.9 ps; flat mean minus that 51.1 ps
    flat_mean: core_clk input budgets 51.1 ps tighter

Before its repair the stage read setup -191.9 ps at SS (TNS -24,611.7 ps)
and hold -54.3 ps at FF; the setup repair resized 530 cells and the
spine's hold repair added 59 buffers::

    [INFO RSZ-0094] Found 1132 endpoints with setup violations.
    [INFO RSZ-0051] Resized 530 instances: 191 up, 11 up match, 0 down, 328 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 59 hold buffers.

The worst setup paths left run from the east slices' scan outputs to the
top's ``scan_out`` ports in the flow's mode (slice 3 to ``scan_out[11]``
-145.4 ps, slice 7 to ``scan_out[22]`` -94.5 ps), behind the late east
clock pins. The worst hold paths are target inputs into the east slices at
FF (``tg6_rd_data[93]`` into slice 6, -50.2 ps), which this stage does not
repair, because the trunk it would judge them on is not the one that is
built; the ECO rounds repair hold on the extracted layout. With no
overflow, the detailed route was started on it.

Detailed route
--------------

``make route-top TOP_THREADS=8 STAGE_TIMEOUT=5h`` ended clean after 31
iterations, 16,432 s wall on 8 threads (t17: 33 iterations, 8,772 s), 47.8 GB peak. Markers after each iteration::

    38776 11979 10135 1557 480 246 135 88 76 76 60 49 48 48 12 10 10 10
    10 7 7 2 2 2 2 2 2 2 2 2 0

The fill stage took 31 s. The route ended after the session's landing, so
the ECO rounds, the final stage, the sign-off run and the own checks of
t18 have not been run.

Not run or unchecked
--------------------

- Detailed route to its end, both ECO rounds, final stage and GDS.
- The whole top sign-off run with ``--record``, the own checks on the top
  (flat timing with the register-file derate, clock check, banned cells,
  SLVT share, idle power, scan shift). The four-state reset check reads
  the RTL and passes on commit ``2e9babf``.
- The top's hand-off SDCs and their check (``make handoff-sdc-check``);
  the slice's pass (``flow/xbar/xbar.mk``, commit ``569962a``).
