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
`signoff run` reads SIGNOFF PASS. The top `lrb_top` has been taken to GDS by
the committed flow and run whole through `signoff`; its misses stand in
`signoff/pending` and below. The RTL is frozen at commit 51696fa: every later
RTL change names its reason (a report, a review row or a failing test).
Figures name the run that made them (see [runs/index.rst](runs/index.rst));
paths through the RAMs rest on the kit's typical-only abstract views and are
estimates.

Partition figures are from the sixth route with its fifth ECO (scripts of
03fe227), judged by a whole `signoff run` of that commit's configuration.
Top figures, and those of the project's own checks through the hierarchy,
are from the third top route (scripts of d7e1353, placed and routed against
the sixth route's views after its first ECO and finished with the second
ECO's stream) and its whole `signoff run` of commit 6f7d9b0, except where a
row names another run. The fourth top route (scripts of e353d84) carries
the fixes for the third's misses; it was routed clean and its ECO stage was
still running when this README was written, so none of its figures stand
here but those in [runs/top_route_4.rst](runs/top_route_4.rst).

| target | limit | measured | run |
|---|---|---|---|
| write throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload, both whole runs |
| read throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload |
| read latency, error-free | 7 cycles | 5 cycles | bench run test=latency |
| bench, both levels | every run passes | 11 of 11 runs at each level | whole runs |
| coverage | 90% lines and branches | 100% / 100% (partition), 99.5% / 99.5% (top) | whole runs |
| mutants | 85% and 70% | 93.3% / 100% (partition), 93.3% / 95% (top) | whole runs |
| setup at SS, 943 ps | met | +4.1 ps (partition), +14.7 ps (top, partitions by their views) | whole runs |
| hold at FF | met | +3.6 ps (partition), -19.8 ps on 67 endpoints (top, open) | whole runs |
| flat timing, both levels, func and shift at SS and FF | met | func SS setup -15.6 ps through `ctl_*` and -14.2 ps through `phy_*` (open); hold +4.1 ps | `check-flat-timing` |
| insertion through the hierarchy | 600 ps | 374.2 to 486.5 ps at SS | `check-clock-hierarchy` |
| skew through the hierarchy | 100 ps | 112.3 ps at SS (open), 99.4 ps at FF | `check-clock-hierarchy` |
| port skew, partition | 47 ps | 41.9 ps | partition whole run |
| clock-pin slew at TT | 60 ps | 23.1 ps (partition), 105.3 ps on 15 pins of the ring clock (top, open) | whole runs |
| slew, capacitance, fanout | Liberty's and the SDC's | met (partition, top) | whole runs |
| IR drop | 0.4% partition, 1.6% top | 0.387% partition; top 2.20% by sign-off (open, tool limit), 1.13% with partition power spread | whole runs, `check-ir-spread` |
| DRC | no new rule | 0 on 52 of 256 windows (partition), 6,312 M4.W.3 and 29 M9.W.5 markers (top, open) | whole runs |
| LVS | clean | clean (partition), clean (top) | whole runs |
| scan shift, every chain | passes | 8 of 8 (partition), 35 of 35 (top) | `check-scan-shift-*` |
| off-list cells | 0 | 0 at both levels, routed | `audit-routed` |
| SLVT share | 35% | 2.2% (partition), 1.7% (top) | `audit-routed` |
| partition utilization | 54% | 52.3% routed | partition whole run, `check-floorplan-routed` |
| channels between partitions | 12 um | 10.8 um | `check-floorplan-routed` |
| partition instances | about 26,000 | 47,829 routed (open) | partition whole run |
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 27 pass | partition whole run |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 22 pass; slack (hold), ir, drc, clocks and levels fail (signoff/pending); lvs and macros failed only on stale pending rows, since removed | top whole run |

## Closed and open

Closed: the specification and interface ([doc/spec.rst](doc/spec.rst),
[doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the protocol models ([doc/protocol_model.rst](doc/protocol_model.rst),
`make model`), the RTL (frozen at 51696fa), the bench, the cell list and its
audit, constraints by level and mode, and both levels from synthesis to GDS
with their views and the hand-off set
([doc/integration.rst](doc/integration.rst)). The partition is signed off
(SIGNOFF PASS, sixth route and fifth ECO), and `make signoff` rebuilt it
from a clean checkout of 2971d2e to the same figures as its record.

Open, each with its figure in `signoff/pending` and the records in `runs/`:

- The top's fourth route: its ECO stage, finish, views, whole sign-off and
  the project's own checks through the hierarchy have not run on it yet.
  It carries the fixes below, each still to be judged at sign-off
  ([runs/top_route_4.rst](runs/top_route_4.rst)).
- The top's clock trunk and hold: in the third route the trunk's left arm was
  routed up and over the top's larger RAM, the partition clock pins spread
  from 1.7 ps at the tree to 35 ps, and hold missed at FF on 67 input paths
  into `u_channel1` (-19.8 ps), with 112.3 ps of skew through the hierarchy
  and flat-timing setup misses into the partitions' clock gates (-15.6 ps)
  ([runs/top_route_3.rst](runs/top_route_3.rst)). The fourth route's trunk
  runs in the first row above the partitions, under the RAM: its pins spread
  over 20 ps routed. Its own register tree spread from 59 to 91 ps in
  routing, so the flow still reads about 110 ps through the hierarchy at SS;
  the top's new ECO stage repairs hold on the extracted wires.
- The top's IR drop by sign-off: the analysis puts each partition's power on
  one point of each M6 supply strap, on the partition's centre line, and
  reads 2.20%; with the same power spread over the partition the grid reads
  1.13% ([runs/top_ir_1.rst](runs/top_ir_1.rst)). `check-ir-spread`
  stands in, and the item stays open as a tool limit (signoff 1.6d read the
  same 2.19% and 2.20% again on the third route). The fourth route's M9 mesh
  has not been judged.
- The top's DRC (third route): 6,312 markers of M4.W.3 inside the
  partitions, traced to the grid's V4 arrays on the RAMs' M4 supply pins,
  whose 96 nm pads the partition's own run had not sampled; the partition's
  finish stage now gives them 72 nm pads (the fifth ECO's stream). 29 of
  M9.W.5: the deck allows M9 at most 2 um wide; the fourth route's M9 is a
  mesh of 2 um straps.
- The top's clock-pin slew (third route): 105.3 ps at TT on 15 pins of the
  ring clock's tree, `u_ring_reset_sync.stage1` the worst, on one long net;
  the fourth route splits clock nets at 60 um after the tree. The top's
  `levels` item failed on the partition's FAIL, which is now a PASS.
- `make signoff` from a clean checkout (commit 2971d2e, outside CI): it
  rebuilt the partition from RTL through synthesis, placement, routing, its
  second ECO, GDS and views, and its sign-off read the same figures as the
  record (setup +6.5 ps, hold +5.1 ps, the FF slew miss open). That step was
  stopped once by mistake and run again by itself; the top's part was still
  routing when this README was written. It has not been run on this commit.
- Mutant survivors. Partition draw: the reset values of `accept_tag` bit 2
  and of `log_seq` bit 5, which never reach a port (each register loads at
  the same edge as its valid). Top draw: `state == FREE` bit 2 and
  `state == DECODE` stuck at 1 in the read slots, with no port-visible
  difference, and bit 31 of a CORRECTED counter, which only saturation after
  about 2^29 cycles reaches and the bench cannot preset.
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
hierarchy at each corner (`check-clock-hierarchy`), the top's bump sites
in its sign-off configuration (`check-bump-sources`), and the top's IR drop
with each partition's power spread over its area (`check-ir-spread`).

`build/` holds every generated file and is never committed.
