# erinite-lrb

erinite-lrb is the link-ECC write-replay and read-retry buffer of an HBM4
interface. One block serves four channels (eight pseudo-channels) between the
memory controller and the PHY: it keeps every write until the far end
acknowledges it and replays it in order after a NAK or a timeout, checks read
data with (72,64) SEC-DED, re-requests reads that cannot be corrected, and
returns completions in request order. It is built in SystemVerilog for ASAP7
at 1.06 GHz (943 ps) as four hardened `lrb_channel` partitions under
`lrb_top`.

![routed partition](runs/lrb_channel_route.png)

![routed top](runs/lrb_top_route.png)

The design is **not signed off**. The partition `lrb_channel` is: its whole
`signoff run` reads SIGNOFF PASS. The top `lrb_top`, rebuilt by the
committed flow from a clean checkout, reads SIGNOFF OPEN: every check passes
but its IR drop, which stands in `signoff/pending` as a limit of the tool
(see below). The RTL is frozen at commit 51696fa: every later
RTL change names its reason (a report, a review row or a failing test).
Figures name the run that made them (see [runs/index.rst](runs/index.rst));
paths through the RAMs rest on the kit's typical-only abstract views and are
estimates.

Partition figures are from the sixth route with its fifth ECO (scripts of
03fe227), which `make signoff` from a clean checkout rebuilt byte for byte in
netlist and views (and in parasitics but for their date line). Top figures are from the clean rebuild: `make
signoff` from a clean checkout of commit d4631b4 placed, clocked and routed
the top against the partition's derated views, and make built its hold
stage, finish and views again at commit 0e70f4c, whose hold stage reads
hold as sign-off does and repairs slew (make kept every earlier stage, whose
inputs no later commit changed). Both are judged by whole `signoff run`s,
and every project check in the table ran on these two layouts
([runs/partition_route_4.rst](runs/partition_route_4.rst),
[runs/clean_rebuild_1.rst](runs/clean_rebuild_1.rst),
[runs/clean_rebuild_2.rst](runs/clean_rebuild_2.rst)). The earlier landed
top (fourth top route, commit 9e88da2) is in
[runs/top_route_7.rst](runs/top_route_7.rst).

| target | limit | measured | run |
|---|---|---|---|
| write throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload, both whole runs |
| read throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload |
| read latency, error-free | 7 cycles | 5 cycles | bench run test=latency |
| bench, both levels | every run passes | 11 of 11 runs at each level | whole runs |
| coverage | 90% lines and branches | 100% / 100% (partition), 99.5% / 99.5% (top) | whole runs |
| mutants | 85% and 70% | 93.3% / 100% (partition), 93.3% / 95% (top) | whole runs |
| setup at SS, 943 ps | met | +4.1 ps (partition), +16.8 ps (top, partitions by their views) | whole runs |
| hold at FF | met | +3.6 ps (partition), +5.3 ps (top) | whole runs |
| flat timing, both levels, func and shift at SS and FF | met | pass in all four: func SS setup +4.2 ps, hold +19.8 ps; func FF hold +4.2 ps | `check-flat-timing` |
| insertion through the hierarchy | 600 ps | 383.4 to 467.5 ps at SS, 248.1 to 321.6 ps at FF | `check-clock-hierarchy` |
| skew through the hierarchy | 100 ps | 84.1 ps at SS, 73.4 ps at FF, 62.7 ps at TT, both modes | `check-clock-hierarchy` |
| port skew, partition | 47 ps | 41.9 ps | partition whole run |
| clock-pin slew at TT | 60 ps | 23.1 ps (partition), 48.2 ps (top, 0 of 2,189 flop pins over) | whole runs |
| slew, capacitance, fanout | Liberty's and the SDC's | met (partition, top) | whole runs |
| IR drop | 0.4% partition, 1.6% top | 0.387% partition; top 2.14% by sign-off (open, tool limit), 1.04% with partition power spread (the same grid as every top route since the fourth) | whole runs, `check-ir-spread` |
| DRC | no new rule | 0 on 52 of 256 windows (partition), 0 on 278 of 1,386 windows (258 rules) on the top | whole runs |
| LVS | clean | clean (partition), clean (top) | whole runs |
| scan shift, every chain | passes | 8 of 8 (partition), 35 of 35 (top) | `check-scan-shift-*` |
| off-list cells | 0 | 0 at both levels, routed | `audit-routed` |
| SLVT share | 35% | 2.2% (partition), 1.6% (top) | `audit-routed` |
| partition utilization | 54% | 52.3% routed | partition whole run, `check-floorplan-routed` |
| channels between partitions | 12 um | 10.8 um | `check-floorplan-routed` |
| partition instances | about 26,000 | 47,829 routed (open) | partition whole run |
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 28 pass, record matched | partition whole run of the clean rebuild |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 pass; ir (tool limit) open in signoff/pending | top whole run with --record |

## Closed and open

Closed: the specification and interface ([doc/spec.rst](doc/spec.rst),
[doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the protocol models ([doc/protocol_model.rst](doc/protocol_model.rst),
`make model`), the RTL (frozen at 51696fa), the bench, the cell list and its
audit, constraints by level and mode, and both levels from synthesis to GDS
with their views and the hand-off set
([doc/integration.rst](doc/integration.rst)). The partition is signed off
(SIGNOFF PASS, sixth route and fifth ECO); `make signoff` from a clean
checkout of commit d4631b4 rebuilt it from RTL with the same netlist, views
and figures (SIGNOFF PASS, its record matched;
[runs/clean_rebuild_1.rst](runs/clean_rebuild_1.rst)). The top, rebuilt
from that clean checkout with the hold stage of commit 0e70f4c, passes every
sign-off check but the IR row below (SIGNOFF OPEN, 28 pass, its record
written), and every project check: flat timing through the hierarchy in both
modes at SS and FF, clock insertion and skew through the hierarchy, scan
shift, the audit, the floorplan and the hand-off set
([runs/clean_rebuild_2.rst](runs/clean_rebuild_2.rst)). The partition views
carry the derated input checks that `write_timing_model` leaves out, the ECO
stage aligns the top's registers with the partitions' so that the port
budgets count from the same mean arrival in the top's sign-off and in flat
timing ([runs/top_route_6.rst](runs/top_route_6.rst)), and the hold stage
reads port paths against the reference register that sign-off's one-corner
sessions pick.

Open, with the records in `runs/`; sign-off's misses stand in `signoff/pending`:

- The top's IR drop by sign-off: the analysis puts each partition's power on
  one point of each M6 supply strap, on the partition's centre line, and
  reads 2.14%; with the same power spread over the partition the grid reads
  1.04% ([runs/top_ir_1.rst](runs/top_ir_1.rst)). `check-ir-spread`
  stands in, and the item stays open as a tool limit (signoff 1.6d read
  2.13% and 2.14% on the rebuilt top in its whole run, and the same on the
  fourth route's top again by a run of the ir check alone).
- The top's timing margins are thin: setup +16.8 ps at SS and hold +5.3 ps
  at FF by sign-off; flat timing reads func SS setup +4.2 ps (inside the
  partition) and func FF hold +4.2 ps.
- A whole `make signoff` from a clean checkout of the last commit has not
  been run end to end (it took 4 h 47 min on commit d4631b4). The landed top
  is that checkout's build with the hold stage, finish and views made again
  by make at commit 0e70f4c; the earlier stages' inputs are unchanged since,
  and the top's clock tree, routes and ECO ran at 8 threads, now the default
  of `TOP_ROUTE_THREADS`. The first clean rebuild of d4631b4, before the
  hold stage changed, read SIGNOFF FAIL (hold -3.2 ps on three input paths,
  slew 389.5 ps at SS on two nets;
  [runs/clean_rebuild_1.rst](runs/clean_rebuild_1.rst)).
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
- The partition is about 48,000 instances against the plan's estimate of
  26,000, which made it 153.36 um square and the top 654.48 x 207.36 um.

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
                        set; hours, outside CI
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
