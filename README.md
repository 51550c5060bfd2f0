# erinite-lrb

erinite-lrb is the link-ECC write-replay and read-retry buffer of an HBM4
interface. One block serves four channels (eight pseudo-channels) between the
memory controller and the PHY: it keeps every write until the far end
acknowledges it and replays it in order after a NAK or a timeout, checks read
data with (72,64) SEC-DED, re-requests reads that cannot be corrected, and
returns completions in request order. It is built in SystemVerilog for ASAP7
at 1.06 GHz (943 ps) as four hardened `lrb_channel` partitions under
`lrb_top`.

![routed top on the mended RTL: four partitions along the PHY edge, the top's logic and RAMs in the strip above](runs/lrb_top_route.png)

The RTL was mended at commit 5f3a469. A write timeout of 1 no longer stops a
pseudo-channel's writes (a replay now clears the write timer at the edge
after it is registered, so the lost write is sent again), and a ring write
taken as a core reset of the minimum length starts is no longer applied after
the reset (the ring node raises no request at byte 11 while it sees the core
in reset). Bench runs `write_timeout_one` and `reset_sweep_ring` fail on the
RTL of release 1.0 and pass on the mended RTL.

**On the mended RTL the partition is signed off; the top passes every
sign-off check but its IR row, which stays open as a limit of the tool, so
the block as a whole is not signed off.** The figures below are of the
layouts that `make signoff` of commit ef785ea builds, made in one clone with
an empty HOME whose build folder carried the stages over several working
sessions; when that `make signoff` ran, every stage's inputs matched the
digests of the stage's result
([runs/clean_rebuild_5.rst](runs/clean_rebuild_5.rst)). On a new machine, a
build of commit c143585 from an empty build folder came out with the same
figures at every stage of both levels, and the last `make signoff` over
that folder (commit 9469772; every stage up to date) ran both sign-off runs
and every project check to its end: MAKE SIGNOFF OPEN, with the partition
at SIGNOFF PASS (29 passed, every figure of `runs/signoff.csv` compared
equal) and the top at SIGNOFF OPEN (29 passed, open: ir)
([runs/clean_rebuild_6.rst](runs/clean_rebuild_6.rst)). The partition was
built again from its floorplan on a power grid that keeps cells out of every
row stretch that no via stack reaches. The top's floorplan keeps placement
out of the corridor below each of its RAMs and out of a 4 um strip in front
of each RAM's pin wall, since without them the partition clock trunk left
that corridor and the top's detailed route stalled there.

The partition's whole `signoff run` reads SIGNOFF PASS, 28 passed with the
lock compared, and its release run SIGNOFF PASS, 29 passed. The top's whole
run (with `--record`) reads SIGNOFF OPEN, 28 passed with the lock compared
and only the static IR drop open; its release run was not made on this
layout. `runs/signoff.csv`, which `signoff run --record` writes and the
record check compares against, holds both levels' figures of these runs.

| target | limit | measured on the mended RTL | run (make signoff of ef785ea, runs/clean_rebuild_5.rst) |
|---|---|---|---|
| write throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload, every whole run |
| read throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload |
| read latency, error-free | 7 cycles | 5 cycles | bench run test=latency |
| bench, both levels | every run passes | every run at each level, and the partition-only reset run | whole runs |
| coverage | 90% lines and branches | 100% / 100% (partition), 99.5% / 99.5% (top) | whole runs |
| mutants | 85% and 70% | 96.7% / 100% (partition), 93.3% / 95% (top) | whole runs |
| setup at SS, 943 ps | met | +34.1 ps (partition), +17.2 ps (top) | whole runs |
| hold at FF | met | +6.5 ps (partition), +4.2 ps (top) | whole runs |
| flat timing, both levels, func and shift at SS and FF | met | func SS setup +10.7 ps, func FF hold +6.8 ps; shift passes | `check-flat-timing` |
| insertion through the hierarchy | 600 ps | 370.9 to 441.5 ps at SS | `check-clock-hierarchy` |
| skew through the hierarchy | 100 ps | 70.6 ps at SS, 70.2 ps at FF, 58.3 ps at TT | `check-clock-hierarchy` |
| port skew | 47 ps | 27.6 ps (partition); top 7.1 ps on `clk`, 45.6 ps on `ring_clk` against its 500 ps | whole runs |
| clock-pin slew at TT | 60 ps | 16.4 ps (partition), 45.7 ps (top) | whole runs |
| slew, capacitance, fanout | Liberty's and the SDC's | met (partition, top) | whole runs |
| IR drop | 0.4% partition, 1.6% top | 0.378% partition; top 2.07% / 2.21% by sign-off (open, tool limit), 0.95% / 0.93% with partition power spread | whole runs, `check-ir-spread` |
| DRC | no new rule | 0 (partition: 52 windows; top: 273 windows) | whole runs |
| LVS | clean | clean (partition, top) | whole runs |
| scan shift, every chain | passes | 8 of 8 chains (partition), 35 of 35 (top) | `check-scan-shift-*` |
| off-list cells | 0 | 0 (partition, 46,650 standard cells; top, 22,247) | `audit-routed` |
| SLVT share | 35% | 2.2% (partition), 1.4% (top) | `audit-routed` |
| partition outline | 22,800 um2 | 22,780 um2, 150.93 um square | partition whole run (goal) |
| partition utilization | 54% | 53.7% routed | `check-floorplan-routed` |
| channels between partitions | 12 um | 11.07 um | top floorplan, `check-floorplan-routed` |
| partition instances | about 26,000 | 46,650 standard cells routed (open; [runs/partition_size.rst](runs/partition_size.rst)) | partition whole run |
| power | | 104.6 mW a partition; 438.7 mW the block | whole runs |
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 28 pass (lock compared, figures recorded); `--release` SIGNOFF PASS, 29 pass (record compared) | partition whole and release runs |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 pass (lock compared, figures recorded), ir open (tool limit); release run not made on this layout | top whole run |

Paths through the RAMs and the RAMs' power rest on the kit's typical-only
abstract views and are estimates. The top's IR row: the analysis puts each
partition's power on one point of each supply strap and reads 2.07% on VDD
and 2.21% on VSS against the top's 1.6% share; the same grid with that power
spread over each partition reads 0.95% and 0.93% (`check-ir-spread`). It
stands in `signoff/pending` as a limit of the tool.

## Closed and open

Closed: the specification and interface ([doc/spec.rst](doc/spec.rst),
[doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the protocol models
([doc/protocol_model.rst](doc/protocol_model.rst), `make model`), the RTL
(mended at 5f3a469), the bench (12 runs at each level, which pass on the
mended RTL), the cell list and its audit, constraints by level and mode. On
the mended RTL both levels went from synthesis to GDS with their views and
the hand-off set ([doc/integration.rst](doc/integration.rst)); the partition
is signed off on the 150.93 um outline that the 54% utilization target
gives (SIGNOFF PASS, its release run too); on the top built on it every
sign-off check passes but the IR row; and the project's checks pass on both
layouts: flat timing, insertion and skew through the hierarchy, scan shift
through every chain, the floorplan check, the audit, the breakdown by
function, the reset check, the IR spread check and the hand-off set's own
checks ([runs/clean_rebuild_5.rst](runs/clean_rebuild_5.rst)). Tie cells are
shared by neighbouring loads (840 to 113).

Open, with the records in `runs/`; sign-off's misses stand in `signoff/pending`:

- The top's IR drop by sign-off: 2.07% on VDD and 2.21% on VSS against the
  top's 1.6% share, at the centres of partitions 2 and 3, on the mended RTL
  as on release 1.0. The analysis puts each partition's power on one point
  of each M6 supply strap, on the partition's centre line; with the same
  power spread over the partition the grid reads 0.95% and 0.93%
  ([runs/top_ir_1.rst](runs/top_ir_1.rst),
  [runs/clean_rebuild_5.rst](runs/clean_rebuild_5.rst)). `check-ir-spread`
  stands in, and the item stays open as a tool limit (signoff 1.6d, tried
  again on this layout). With it open, the top's release run reads SIGNOFF
  FAIL, and it was not made on this layout.
- Thin margins on the top: hold +4.2 ps at FF by sign-off, on
  `ctl_pc0_cpl_ready` into `u_channel0`, which the top's hold stage left as
  it was because no hold cell size kept its 20 ps setup target there; setup
  +17.2 ps at SS. Flat timing reads func SS setup +10.7 ps and func FF hold
  +6.8 ps. The port skew of `ring_clk` at the top is 45.6 ps, within its
  500 ps limit.
- The build: a `make signoff` from an empty build folder takes longer than
  one working session on this machine (the top's detailed route alone took
  2 h 22 min on the mended RTL), so the layouts above were carried over
  through the build folder of one clone. The partition, built again from an
  empty folder, came out with the same figures at every stage
  ([runs/clean_rebuild_6.rst](runs/clean_rebuild_6.rst)); so did the top,
  and the last `make signoff` over that folder, with every stage up to
  date, ran phases 2 and 3 uninterrupted to MAKE SIGNOFF OPEN (only the
  top's IR row). Each stage was built from empty, but over three makes: the
  end of a working session stopped the first after the top's sign-off run,
  and the second was stopped after its first phase to take up a changed
  script. On two other machines the same
  build of commit c143585 came out differently by the partition's ECO
  stage: its route left violations there, where it leaves none here, and
  the repair stage after it stopped. That stage now passes over a net that
  its own repairs removed and puts back cells whose move off a violation
  the legalizer cannot place; probes on this machine show both
  (runs/clean_rebuild_6.rst), but the layouts of those machines were not
  seen, and whether their builds now go through is not known. The figures
  in this README are this machine's. In that `make signoff` the
  partition's side-branch sign-off run collided with a run of the same
  command that a dry run (`make -n signoff`) had started, and its top
  sign-off run was replaced by the same run with `--record`; the make's own
  verdict therefore lists those steps and the IR spread checks, which were
  made again after the record run. It also lists the clock check's bad
  case, whose input (150 ps of source latency) no longer carried this
  layout's sinks past 600 ps; with 200 ps it fails as it must
  (runs/clean_rebuild_5.rst). No single `make signoff` has built every
  stage from an empty folder and run to its verdict without a stop on the
  mended RTL.
- The partition's ECO stage still takes the delay cell HB1xp67 as a buffer
  in its slew repair (setup -69.2 ps at SS on this layout); the repair stage
  after it makes such cells BUFx3 (+34.1 ps by sign-off).
- Flat timing before commit be8f567 read the top's parasitics and each
  partition's side by side, which lost the far side of every net that
  crosses a partition pin; every flat figure recorded before that commit
  lacks those wires ([runs/clean_rebuild_3.rst](runs/clean_rebuild_3.rst)).
- The ECO stages of both levels take up more wires, and at the last try
  route the whole design again, when the incremental router stops with
  DRT-1231 on a pin that the stage did not touch (a scan-enable pin each
  time); the cause inside the router is not known, and each such retry
  costs about 10 minutes at the top and 40 or more in the partition.
- The hold stage reads the slew stage's extraction, made without via
  resistance, for its choices, and only its closing report counts the kit's
  via resistances: an extraction in its own session ahead of the reroute
  left the detailed route with over a million violations
  ([runs/clean_rebuild_2.rst](runs/clean_rebuild_2.rst)). On both layouts
  probed, tops on the previous 153.36 um partition, via resistance moved the
  port paths' hold by under 0.5 ps.
- Mutant survivors. Partition draw: the reset value of `accept_tag` bit 2,
  which is only ever written to the tracker together with a new tag, so it
  reaches no port. The reset value of `log_seq` bit 5 shows only at the
  partition's own `log_pcP_seq` while `log_pcP_valid` is low, which the top
  never samples: the partition-only bench run (`lrb_channel_tb`,
  test=partition_reset) kills it, but sign-off's release bar counts the
  design's own bench alone, where it survives. Top draw: `state == FREE` bit 2
  (a read is only ever allocated at the tail slot, which is always free) and
  `state == DECODE` stuck at 1 (a decode result exists only for a slot in
  DECODE), with no port-visible difference, and bit 31 of a CORRECTED
  counter, which only about 2^29 cycles of corrections reach and the bench
  cannot preset.
- The retry queue never holds more than two requests, because push and pop
  are both one a cycle (review row E), so its full-queue hold is never
  exercised from the ports.
- The partition is 46,650 standard cells routed against the plan's estimate
  of 26,000 instances; the breakdown by function is in
  [runs/partition_size.rst](runs/partition_size.rst).

## Release 1.0

Release 1.0 is commit c3708e3, whose uninterrupted `make signoff` is
recorded in [runs/clean_rebuild_4.rst](runs/clean_rebuild_4.rst) (top setup
+9.9 ps, hold +1.8 ps, skew through the hierarchy 73.1 ps at SS; partition
setup +13.7 ps, hold +7.0 ps); its RTL, constraints, flow and checks are those of commit
e62d9d9. Later commits change only documents and `runs/`. It rebuilds from
its own checkout and the machine's tools alone:

    git checkout c3708e3
    make signoff        # 5 h 20 min to 6 h 20 min; ends MAKE SIGNOFF PASS or names each miss
    make handoff        # the hand-off set in build/handoff (make signoff builds it too)

Release 1.0 has two faults that the RTL of 5f3a469 mends: with a write
timeout of 1 a write lost on the link is never sent again and its
pseudo-channel takes no further write until `rst_n`, and a CONTROL write over
the ring whose byte 1 reaches the node a few ns after a core reset of the
minimum 128 cycles starts (a window of about 4.5 ns, 6 to 10 ns after the
start in the bench's sweep) is applied after the reset. A write timeout of 2
or more avoids the first. The second was not seen in the same case with a
140-cycle reset. Its power grids leave the row below each macro with one
rail that no via stack reaches across the macro's width (11 stretches in
the partition, 2 in the top); its sign-off read 0.378% of drop in the
partition, within the limit, but a stronger cell placed there can exceed it.

In 1.0 the partition `lrb_channel` is signed off (SIGNOFF PASS, its release
run too). The top `lrb_top` passes every sign-off check but its IR row,
which is open as a limit of the tool; its release run therefore reads
SIGNOFF FAIL on that row alone, and the block as a whole is not signed off.
The hand-off set, its notes and the integration notes
([doc/integration.rst](doc/integration.rst)) say what the chip's owner
receives and what is not signed off.

## Using it

The tools are those of the machine: `signoff` (the project's sign-off
command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7
platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3; `make model` also needs Debian's `rumur`.

    make ci             the test command: what CI runs
    make model          protocol models, outside CI
    make synth place    synthesis and placement of both levels
    make route-lrb_channel eco-lrb_channel eco-repair-lrb_channel final-lrb_channel views-lrb_channel
                        clock tree, routing, ECO, repair after the ECO's
                        route, GDS and views of the partition
    make final-lrb_top views-lrb_top
                        the top, placed against the routed partition's views:
                        clock tree, routing, ECO, clock-pin slew and hold
                        stages, GDS and views
    make signoff        both levels from the netlists to GDS, the sign-off command
                        at each level, the project's own checks and the hand-off
                        set; 6 h 22 min for release 1.0 and longer on the
                        mended RTL, outside CI. It runs in three phases
                        (scripts/make_signoff.sh): the partition's build; the
                        top's build beside the partition's sign-off run; the
                        top's sign-off run beside the checks. A level that
                        fails to build stops the phases that read it, whose
                        steps the verdict names as not run. The last line is
                        MAKE SIGNOFF PASS (both levels SIGNOFF PASS and every
                        check passed), MAKE SIGNOFF OPEN (exit 0, like the
                        sign-off command: what missed is on the pending list,
                        and each open item is listed above with its figure;
                        not signed off) or MAKE SIGNOFF FAIL with each miss.
                        Logs of the side branches: build/signoff/phase_*_side.log
    make handoff        the hand-off set in build/handoff

The project's own checks, each with a target that shows it failing on a bad
input: the cell-list audit and SLVT share of the routed netlists
(`audit-routed`), the floorplan targets on the final layouts
(`check-floorplan-routed`), the four-state reset simulation
(`check-reset-x`), scan shift through every chain
(`check-scan-shift-lrb_channel`, `-lrb_top`), flat timing of both levels in
both modes at SS and FF (`check-flat-timing`), insertion and skew through the
hierarchy at each corner (`check-clock-hierarchy`), both on one SPEF of the
flat design joined at the partition pins (`scripts/flat_spef.py`), the top's
bump sites in its sign-off configuration (`check-bump-sources`), the top's IR drop
with each partition's power spread over its area (`check-ir-spread`), and
the routed partition's instances by function (`breakdown-lrb_channel`). The
floorplan check holds the partition's routed utilization to 54% within one
point and must fail on the previous, larger outline
(`check-floorplan-large`).

`build/` holds every generated file and is never committed.
