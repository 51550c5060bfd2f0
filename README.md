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

The design is **not signed off**. Both levels have been taken to GDS and run
whole through `signoff`; the misses stand in `signoff/pending` and below. The
RTL is frozen at commit 51696fa: every later RTL change names its reason (a
report, a review row or a failing test). Figures name the run that made them
(see [runs/index.rst](runs/index.rst)); paths through the RAMs rest on the
kit's typical-only abstract views and are estimates.

Partition figures are from the fifth route with its ECO (RTL of 51696fa,
scripts of 91388b4), top figures from the second top route (scripts of
591258e; see its record for how it was finished), both judged by whole
`signoff run`s of this README's commit's configuration, except where a row
names another run.

| target | limit | measured | run |
|---|---|---|---|
| write throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload, both whole runs |
| read throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload |
| read latency, error-free | 7 cycles | 5 cycles | bench run test=latency |
| bench, both levels | every run passes | 11 of 11 runs at each level | whole runs; fe8667b bench by `--only bench` |
| coverage | 90% lines and branches | 100% / 100% (partition), 99.5% / 99.5% (top) | whole runs |
| mutants | 85% and 70% | 90% / 95% (partition), 93.3% / 95% (top) | whole runs |
| setup at SS, 943 ps | met | +3.9 ps (partition), +5.8 ps (top, partitions by their views) | whole runs |
| hold at FF | met | +5.9 ps (partition), +6.8 ps (top) | whole runs |
| flat timing, both levels, func and shift at SS and FF | met | setup +4.0 ps, hold +0.7 ps | `check-flat-timing`, second top route |
| insertion through the hierarchy | 600 ps | 362.6 to 484.5 ps at SS | `check-clock-hierarchy` |
| skew through the hierarchy | 100 ps | 121.9 ps at SS, 114.3 ps at FF (open) | `check-clock-hierarchy` |
| port skew, partition | 47 ps | 81.4 ps on 22 registers (open) | partition whole run |
| clock-pin slew at TT | 60 ps | 191 ps on 1 pin (partition), 141 ps on 41 pins (top) (open) | whole runs |
| IR drop | 0.4% partition, 1.6% top | 0.389% partition, 4.02% top (open) | whole runs |
| DRC | no new rule | 0 (partition), 6,270 M4.W.3 markers (top, open) | whole runs |
| LVS | clean | clean (partition), 68 shorts and 6,108 opens (top, open) | whole runs |
| scan shift, every chain | passes | 8 of 8 (partition), 35 of 35 (top) | `check-scan-shift-*` |
| off-list cells | 0 | 0 at both levels, routed | `audit-routed` |
| SLVT share | 35% | 2.1% (partition), 1.9% (top) | `audit-routed` |
| partition utilization | 54% | 52.4% routed | partition whole run, `check-floorplan-routed` |
| channels between partitions | 12 um | 10.8 um | `check-floorplan-routed` |
| partition instances | about 26,000 | 48,010 routed (open) | partition whole run |
| sign-off, partition | SIGNOFF PASS | SIGNOFF FAIL: 23 pass; clocks fails (signoff/pending) | partition whole run |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 22 pass; ir, drc, lvs, macros, clocks, levels fail, crossings failed and passes since | top whole run |

## Closed and open

Closed: the specification and interface ([doc/spec.rst](doc/spec.rst),
[doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the protocol models ([doc/protocol_model.rst](doc/protocol_model.rst),
`make model`), the RTL (frozen at 51696fa), the bench, the cell list and its
audit, constraints by level and mode, and both levels from synthesis to GDS
with their views and the hand-off set
([doc/integration.rst](doc/integration.rst)). At the partition, rtl, IR drop,
slew, slack, DRC, LVS, equivalence, crossings, coverage and mutants pass
sign-off.

Open, each with its figure in `signoff/pending` and the records in `runs/`:

- The partition's clock tree: one branch net runs 77 um down the spine's
  flank to the PHY band of pseudo-channel 1, so 22 port registers sit 81 ps
  after the mean (limit 47) and one clock pin sees 191 ps of slew. The same
  cluster sets the skew through the hierarchy (121.9 ps against 100). Runs 3
  and 4 of the same scripts had 44 to 56 ps at the tree and global route;
  that band needs a branch of its own.
- The top's IR drop, 4.02% against its 1.6% share, at the partitions'
  centres: the M7 straps and the mesh above them are too thin for four
  105 mW partitions.
- The top's DRC (M4.W.3 at the foot of the middle channel, not yet traced),
  LVS (68 shorts, 6,108 opens) and macros (abstract differences). The top was
  routed against the second partition route's abstract and finished against
  the fifth's; a top built by `make final-lrb_top` against the current
  abstract was started and stopped in detailed routing for lack of time, so
  which of these remain on a consistent build is not known.
- The top's clock-pin slew on the retry lane's output flops in the middle
  channel (141 ps at TT on 41 pins), and its `levels` item, which follows the
  partition's verdict.
- `make signoff` has not been run from a clean checkout end to end: its
  steps were run one by one in this session, and the top's step as described
  above.
- Mutant survivors. Partition draw: the reset values of `accept_tag` bit 2
  and of `log_seq` bit 5, which never reach a port (each register loads at
  the same edge as its valid); and `answered & response_poison` stuck at 0 in
  the read slots, which releases a poisoned head one edge later and is
  visible at the ports, but a check for it did not catch the mutant and is
  not in the bench. Top draw: `state == FREE` bit 2 and `state == DECODE`
  stuck at 1 in the read slots, with no port-visible difference, and bit 31
  of a CORRECTED counter, which only saturation after about 2^29 cycles
  reaches and the bench cannot preset.
- The retry queue never holds more than two requests, because push and pop
  are both one a cycle (review row E), so its full-queue hold is never
  exercised from the ports.
- The partition is about 48,000 instances against the plan's estimate of
  26,000, which made it 153.36 um square and the top 654.48 x 207.36 um.
- The top's own abstract and timing views are written by `make views-lrb_top`;
  those of the second top route were written by hand as the record says.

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
                        the top, placed against the routed partition's views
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
hierarchy at each corner (`check-clock-hierarchy`), and the top's bump sites
in its sign-off configuration (`check-bump-sources`).

`build/` holds every generated file and is never committed.
