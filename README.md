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
03fe227). Top figures are from the fourth top route (scripts of e353d84,
placed and routed against the sixth route's views) taken through the ECO
stage and finish of commit 8487e29 with the fifth partition ECO's stream and
its views as that commit writes them (input checks derated): the clock tree
balanced on the routed wires with the top's registers' mean on the
partitions', hold cells shortened or removed where setup was short, hold
repaired; then through the clock-pin slew and hold stages and the finish of
commit d4631b4. Both are judged by whole `signoff run`s, and every project
check in the table ran on these two layouts
([runs/partition_route_4.rst](runs/partition_route_4.rst),
[runs/top_route_4.rst](runs/top_route_4.rst),
[runs/top_route_6.rst](runs/top_route_6.rst),
[runs/top_route_7.rst](runs/top_route_7.rst)).

| target | limit | measured | run |
|---|---|---|---|
| write throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload, both whole runs |
| read throughput per block | 2.17 Tb/s | 2.1718 Tb/s | bench run test=workload |
| read latency, error-free | 7 cycles | 5 cycles | bench run test=latency |
| bench, both levels | every run passes | 11 of 11 runs at each level | whole runs |
| coverage | 90% lines and branches | 100% / 100% (partition), 99.5% / 99.5% (top) | whole runs |
| mutants | 85% and 70% | 93.3% / 100% (partition), 93.3% / 95% (top) | whole runs |
| setup at SS, 943 ps | met | +4.1 ps (partition), +10.0 ps (top, partitions by their views) | whole runs |
| hold at FF | met | +3.6 ps (partition), +4.0 ps (top) | whole runs |
| flat timing, both levels, func and shift at SS and FF | met | pass in all four: func SS setup +4.2 ps, hold +19.8 ps; func FF hold +4.2 ps | `check-flat-timing` |
| insertion through the hierarchy | 600 ps | 383.1 to 466.1 ps at SS, 243.9 to 320.7 ps at FF | `check-clock-hierarchy` |
| skew through the hierarchy | 100 ps | 83.0 ps at SS, 76.8 ps at FF, 62.6 ps at TT, both modes | `check-clock-hierarchy` |
| port skew, partition | 47 ps | 41.9 ps | partition whole run |
| clock-pin slew at TT | 60 ps | 23.1 ps (partition), 59.7 ps (top, 0 of 2,189 flop pins over) | whole runs |
| slew, capacitance, fanout | Liberty's and the SDC's | met (partition, top) | whole runs |
| IR drop | 0.4% partition, 1.6% top | 0.387% partition; top 2.14% by sign-off (open, tool limit), 1.04% with partition power spread (fourth route's grid, which no later stage changes) | whole runs, `check-ir-spread` |
| DRC | no new rule | 0 on 52 of 256 windows (partition), 0 on 278 of 1,386 windows (258 rules) on the top | whole runs |
| LVS | clean | clean (partition), clean (top) | whole runs |
| scan shift, every chain | passes | 8 of 8 (partition), 35 of 35 (top) | `check-scan-shift-*` |
| off-list cells | 0 | 0 at both levels, routed | `audit-routed` |
| SLVT share | 35% | 2.2% (partition), 1.6% (top) | `audit-routed` |
| partition utilization | 54% | 52.3% routed | partition whole run, `check-floorplan-routed` |
| channels between partitions | 12 um | 10.8 um | `check-floorplan-routed` |
| partition instances | about 26,000 | 47,829 routed (open) | partition whole run |
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS: 27 pass | partition whole run |
| sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 pass; ir (tool limit) open in signoff/pending | top whole run |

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
[runs/clean_rebuild_1.rst](runs/clean_rebuild_1.rst)). The top's DRC, timing and electrical
items pass, and flat timing through the hierarchy passes in both modes at SS
and FF: the partition views now carry the derated input checks that
`write_timing_model` leaves out, and the ECO stage aligns the top's
registers with the partitions' so that the port budgets count from the same
mean arrival in the top's sign-off and in flat timing
([runs/top_route_6.rst](runs/top_route_6.rst)).

Open, with the records in `runs/`; sign-off's misses stand in `signoff/pending`:

- The top's IR drop by sign-off: the analysis puts each partition's power on
  one point of each M6 supply strap, on the partition's centre line, and
  reads 2.14%; with the same power spread over the partition the grid reads
  1.04% ([runs/top_ir_1.rst](runs/top_ir_1.rst)). `check-ir-spread`
  stands in, and the item stays open as a tool limit (signoff 1.6d read the
  third route's 2.19% and 2.20% again, and 2.13% and 2.14% on the current
  layout, tried again in its whole run).
- The top's clock-pin slew passes with no margin: 59.7 ps at TT against 60
  on one flop of an untouched FIFO entry. The six pins of another entry that
  read 65.2 ps after the ECO are at 8.7 to 9.2 ps: a stage on the routed
  database (`make eco-slew-lrb_top`, now part of the finish) moved their
  leaf buffer to them and handed two far flops to a sibling leaf, and the
  next stage (`make eco-slew-hold-lrb_top`) put one hold cell on the scan
  path that the earlier clock left 0.2 ps short at FF
  ([runs/top_route_6.rst](runs/top_route_6.rst),
  [runs/top_route_7.rst](runs/top_route_7.rst)). The stage's guard is the
  limit itself; a guard under it rerouted another clock net over the limit.
- The top's timing margins are thin: setup +10.0 ps at SS and hold +4.0 ps
  at FF by sign-off, flat func SS setup +4.2 ps and func FF hold +4.2 ps.
- A clean rebuild does not yet sign off the top. `make signoff` from a clean
  checkout of commit d4631b4 (outside CI, empty HOME; the top's stages by
  `make signoff-lrb_top TOP_ROUTE_THREADS=8`, the other steps by their own
  targets) rebuilt both levels to GDS, views and the hand-off set and ran
  every step ([runs/clean_rebuild_1.rst](runs/clean_rebuild_1.rst)). The
  partition came out identical to its record and signed off. The top,
  placed, clocked and routed against the derated views for the first time,
  read SIGNOFF FAIL: hold -3.2 ps at FF on 3 input paths into partition
  pins (`phy_pc2_rx_valid` into `u_channel1` the worst), slew 389.5 ps at SS
  on 4 pins (two OAI211xp5, the only drive of that function the cell list
  keeps, into long wires; limit 320), the clock-slew pending row it still
  carried, and its record. Every project check passed on it (flat func FF
  hold +0.9 ps). The landed top figures come from the fourth route's
  database, which no clean rebuild reproduces. Earlier clean rebuilds
  (commits 2971d2e and cf06245) are in [runs/index.rst](runs/index.rst).
- The hold stage after the slew stage leaves input paths into partition
  pins to sign-off, on the premise that its session reads them about 9 ps
  worse than sign-off (so on the landed top: -4.1 ps there, +4.0 ps by
  sign-off). On the clean rebuild it read -4.6 ps where sign-off read
  -3.2 ps, so the premise does not hold in general; the stage is unchanged.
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
in its sign-off configuration (`check-bump-sources`), and the top's IR drop
with each partition's power spread over its area (`check-ir-spread`).

`build/` holds every generated file and is never committed.
