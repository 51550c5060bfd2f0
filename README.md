# erinite-lrb

erinite-lrb is the link-ECC write-replay and read-retry buffer of an HBM4
interface. One block serves four channels (eight pseudo-channels) between the
memory controller and the PHY: it keeps every write until the far end
acknowledges it and replays it in order after a NAK or a timeout, checks read
data with (72,64) SEC-DED, re-requests reads that cannot be corrected, and
returns completions in request order. It is built in SystemVerilog for ASAP7
at 1.06 GHz (943 ps) as four hardened `lrb_channel` partitions under
`lrb_top`.

![routed partition on the 150.93 um outline](runs/lrb_channel_route.png)

The design is **not signed off**. The partition `lrb_channel` is: on its
150.93 um outline (22,780 um2, at 54% routed utilization) its whole
`signoff run` reads SIGNOFF PASS with the outline goal met, and the release
run (`--release`) reads SIGNOFF PASS as well. The top `lrb_top` has not yet
been rebuilt on that partition to sign-off. Its last signed figures are from
the previous, 153.36 um partition: SIGNOFF OPEN, every check passing but its
IR drop, which stands in `signoff/pending` as a limit of the tool. On the new
partition the top's detailed route is clean, and its first ECO stage
repairs the one setup miss and, with its route tried again after a pin
without an access point (DRT-1231), ends routed with setup +14.7 ps at SS and
hold +0.8 ps at FF by the flow's own extraction; the clock-pin slew and hold
stages, the finish and the top's sign-off on the new partition are still to
run.
Figures name the run that made them (see [runs/index.rst](runs/index.rst));
paths through the RAMs and the RAMs' power rest on the kit's typical-only
abstract views and are estimates.

Partition figures are from `make signoff` in a clean clone of commit 398fbe2
with an empty HOME, which repeated the earlier build of commit 3c722dc line
for line ([runs/top_route_8.rst](runs/top_route_8.rst),
[runs/partition_outline_2.rst](runs/partition_outline_2.rst)). Top figures,
and the hierarchy figures that include the top, are from the clean rebuild of
commit d4631b4 with the hold stage, finish and views of commit 0e70f4c, on
the previous partition ([runs/clean_rebuild_2.rst](runs/clean_rebuild_2.rst)).

| target | limit | measured | run |
|---|---|---|---|
| write throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload, every whole run |
| read throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload |
| read latency, error-free | 7 cycles | 5 cycles | bench run test=latency |
| bench, both levels | every run passes | 11 of 11 runs at each level, and the partition-only reset run | whole runs |
| coverage | 90% lines and branches | 100% / 100% (partition), 99.5% / 99.5% (top) | whole runs |
| mutants | 85% and 70% | 96.7% / 100% (partition; 93.3% by the top bench alone), 93.3% / 95% (top) | whole runs |
| setup at SS, 943 ps | met | +13.7 ps (partition), +16.8 ps (top, previous partition) | whole runs |
| hold at FF | met | +7.0 ps (partition), +5.3 ps (top, previous partition) | whole runs |
| flat timing, both levels, func and shift at SS and FF | met | pass on the previous partition (func SS setup +4.2 ps, func FF hold +4.2 ps); not yet run on the new one | `check-flat-timing` |
| insertion through the hierarchy | 600 ps | 383.4 to 467.5 ps at SS (previous partition) | `check-clock-hierarchy` |
| skew through the hierarchy | 100 ps | 84.1 ps at SS, 73.4 ps at FF, 62.7 ps at TT (previous partition) | `check-clock-hierarchy` |
| port skew, partition | 47 ps | 31.8 ps | partition whole run |
| clock-pin slew at TT | 60 ps | 17.3 ps (partition), 48.2 ps (top, previous partition) | whole runs |
| slew, capacitance, fanout | Liberty's and the SDC's | met (partition, top) | whole runs |
| IR drop | 0.4% partition, 1.6% top | 0.378% partition; top 2.14% by sign-off (open, tool limit), 1.04% with partition power spread (previous partition) | whole runs, `check-ir-spread` |
| DRC | no new rule | 0 on 52 of 256 windows (partition), 0 on 278 of 1,386 windows on the top (previous partition) | whole runs |
| LVS | clean | clean (partition), clean (top, previous partition) | whole runs |
| scan shift, every chain | passes | 8 of 8 (partition), 35 of 35 (top, previous partition) | `check-scan-shift-*` |
| off-list cells | 0 | 0 (partition, routed; top, previous partition) | `audit-routed` |
| SLVT share | 35% | 2.1% (partition), 1.6% (top) | `audit-routed` |
| partition outline | 22,800 um2 | 22,780 um2, 150.93 um square | partition whole run (goal) |
| partition utilization | 54% | 53.7% routed (53.0 to 55.0% held) | `check-floorplan-routed` |
| channels between partitions | 12 um | 11.07 um | top floorplan |
| partition instances | about 26,000 | 46,650 standard cells routed (open; [runs/partition_size.rst](runs/partition_size.rst)) | partition whole run |
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 29 pass (lock and record included), goal met; `--release` SIGNOFF PASS, 29 pass | partition whole and release runs, commit 398fbe2 |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN on the previous partition: 28 pass, ir (tool limit) open; not yet run on the new partition | top whole run with --record |

## Closed and open

Closed: the specification and interface ([doc/spec.rst](doc/spec.rst),
[doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the protocol models ([doc/protocol_model.rst](doc/protocol_model.rst),
`make model`), the RTL (frozen at 51696fa), the bench, the cell list and its
audit, constraints by level and mode, and the partition from synthesis to GDS
with its views. The partition is signed off on the 150.93 um outline that the
54% utilization target gives (SIGNOFF PASS, its release run too), and the
project's checks pass on it: scan shift, the floorplan check, the audit, the
breakdown by function and the reset check
([runs/partition_outline_2.rst](runs/partition_outline_2.rst)). Tie cells
are shared by neighbouring loads (840 to 113).

Open, with the records in `runs/`; sign-off's misses stand in `signoff/pending`:

- The top on the 150.93 um partition. Built by `make signoff` in a clean
  clone of commit 398fbe2, its global route reads the four partition clock
  pins 9.2 ps apart and hierarchy skew 82.9 ps at SS, and its detailed route
  ends with no violation (setup -41.9 ps at SS on one clock-gating check,
  hold -13.5 ps at FF, hierarchy skew 85.2 ps at SS before the ECO). The
  first ECO stage's setup repair resized one cell (+14.6 ps), and its hold
  repair added 523 hold cells; its incremental detailed route then stopped
  with DRT-1231 on a scan-enable pin that it had not touched, as the
  partition's had. The ECO stages now run the router again after taking up
  the wires of the named cell, then of cells within 2 um, then every signal
  wire; on the rebuild the second try routed the whole design clean in 37
  minutes, and the stage read setup +14.7 ps at SS, hold +0.8 ps at FF and
  hierarchy skew 83.2 ps at SS ([runs/top_route_8.rst](runs/top_route_8.rst)).
  The clock-pin slew and hold stages, the finish and sign-off have not run
  on it. Until the top is
  finished and signed off on the new partition, its sign-off figures, flat
  timing, clock figures through the hierarchy, top scan shift and hand-off
  set are those of the previous partition (153.36 um, top 654.48 x 207.36
  um), which read SIGNOFF OPEN with only the IR row below open and every
  project check passing ([runs/clean_rebuild_2.rst](runs/clean_rebuild_2.rst)).
- The partition's ECO routes the whole design again on its guides (about
  40 minutes): on the new outline its incremental route stopped with
  DRT-1231 on a scan-enable pin that the ECO had not touched, whose access
  point pin access still found. The cause inside the router is not known.
- The top's IR drop by sign-off: the analysis puts each partition's power on
  one point of each M6 supply strap, on the partition's centre line, and
  reads 2.14%; with the same power spread over the partition the grid reads
  1.04% ([runs/top_ir_1.rst](runs/top_ir_1.rst)). `check-ir-spread`
  stands in, and the item stays open as a tool limit (signoff 1.6d read
  2.13% and 2.14% on the rebuilt top in its whole run, and the same on the
  fourth route's top again by a run of the ir check alone).
- The top's timing margins on the previous partition were thin: setup
  +16.8 ps at SS and hold +5.3 ps at FF by sign-off; flat timing read func SS
  setup +4.2 ps (inside the partition) and func FF hold +4.2 ps.
- A whole `make signoff` from a clean checkout of the last commit has not
  been run end to end. The run of commit 398fbe2 built the partition and
  signed it off in about 2 h 25 min, and the top to detailed routing in
  another 1 h 40 min, before its first ECO stage stopped; from its stage
  times a whole run takes about 5 h 40 min
  ([runs/top_route_8.rst](runs/top_route_8.rst)).
- The hold stage reads the slew stage's extraction, made without via
  resistance, for its choices, and only its closing report counts the kit's
  via resistances: an extraction in its own session ahead of the reroute
  left the detailed route with over a million violations
  ([runs/clean_rebuild_2.rst](runs/clean_rebuild_2.rst)). On both layouts
  probed, via resistance moved the port paths' hold by under 0.5 ps.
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
- No release has been cut: `signoff run --release` reads SIGNOFF PASS for the
  partition and has not been run on a top built on it.

## Using it

The tools are those of the machine: `signoff` (the project's sign-off
command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7
platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3; `make model` also needs Debian's `rumur`.

    make ci             the test command: what CI runs
    make model          protocol models, outside CI
    make synth place    synthesis and placement of both levels
    make route-lrb_channel eco-lrb_channel final-lrb_channel views-lrb_channel
                        clock tree, routing, ECO, GDS and views of the partition
    make final-lrb_top views-lrb_top
                        the top, placed against the routed partition's views:
                        clock tree, routing, ECO, clock-pin slew and hold
                        stages, GDS and views
    make signoff        both levels from the netlists to GDS, the sign-off command
                        at each level, the project's own checks and the hand-off
                        set; hours, outside CI. It runs in three phases
                        (scripts/make_signoff.sh): the partition's build; the
                        top's build beside the partition's sign-off run; the
                        top's sign-off run beside the checks. Logs of the side
                        branches: build/signoff/phase_*_side.log
    make handoff        the hand-off set in build/handoff

The project's own checks, each with a target that shows it failing on a bad
input: the cell-list audit and SLVT share of the routed netlists
(`audit-routed`), the floorplan targets on the final layouts
(`check-floorplan-routed`), the four-state reset simulation
(`check-reset-x`), scan shift through every chain
(`check-scan-shift-lrb_channel`, `-lrb_top`), flat timing of both levels in
both modes at SS and FF (`check-flat-timing`), insertion and skew through the
hierarchy at each corner (`check-clock-hierarchy`), the top's bump sites
in its sign-off configuration (`check-bump-sources`), the top's IR drop
with each partition's power spread over its area (`check-ir-spread`), and
the routed partition's instances by function (`breakdown-lrb_channel`). The
floorplan check holds the partition's routed utilization to 54% within one
point and must fail on the previous, larger outline
(`check-floorplan-large`).

`build/` holds every generated file and is never committed.
