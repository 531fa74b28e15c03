# Gwyniad-UPF

Gwyniad-UPF is the 5G user-plane rule-match and GTP-U edit engine of a DPU, one slice for each 400 Gb/s port. It
takes a 128-byte header every two cycles, 600 Mpps at 1.2 GHz, which carries 400 Gb/s of 64-byte frames. It parses
outer IPv4, UDP and GTP-U with the PDU session container and the inner five-tuple, looks the flow up in two candidate
buckets of 4 slots in different banks, counts the winning rule and runs its two-rate meter, and removes or builds the
tunnel headers with their lengths and checksums. Misses are punted to the Arm cores. It is built in ASAP7 in three
levels: the top `upf_slice`, the header pipeline partition `hdr_pipe`, and the rule bank partition `rule_bank`, placed
four times from one abstract, with 32 SRAM macros in all.

<img src="runs/35/upf_slice_gds.png" width="420" alt="upf_slice GDS of release 2.3, signal metals: four banks around the spine, hdr_pipe on the south edge">
<img src="runs/35/upf_slice_congestion_routed.png" width="420" alt="upf_slice global route after the clock tree, release 2.3: no edge over">

The specification is in [doc/](doc/): the plan with its floorplan and clocking ([doc/plan.rst](doc/plan.rst)), the
ports and registers ([doc/interface.rst](doc/interface.rst)), the design review
([doc/design_review.rst](doc/design_review.rst)), verification ([doc/verification.rst](doc/verification.rst)),
integration notes ([doc/integration.rst](doc/integration.rst)), the release notes ([doc/release.rst](doc/release.rst))
and release 1.2's ECO plan ([doc/eco.rst](doc/eco.rst)). Runs are recorded in [runs/](runs/).

## Release 2.3

Release 2.3 is the function of releases 2.1 and 2.2 at 1.2 GHz (833 ps), in the same outline and with the same pins,
with every compare point of every level proved by sign-off's equivalence check. The bank's meter refill is the product
`rate * ticks` written out as radix-4 rows and carry-save levels, which the check pairs with the RTL point for point,
where synthesis's operator had left 89 of the bank's 8,531 points to random runs. The bank's update unit gives up 218
flip-flops to make room for it (run 32), so the bank is 0.432 um narrower than release 2.1's. The bank's clock leaves
are clustered within 60 um, which holds its tree at release 2.1's latency, and the top's flow counts the partitions'
budgets from their midway clock arrival, recovers power on its logic in the ECO and repairs hold once on the extracted
wires (run 35). The slice draws 200.627 mW, the bank 37.856 mW and the top's own cells 3.712 mW, each within release
2.1's figure. [doc/plan.rst](doc/plan.rst) (section Bank area) gives the area and the outcome, and
[doc/release.rst](doc/release.rst) lists what release 2.3 changes.

Release 2.3 is commit 35e3b38. Its release run, run 36 ([runs/36-release.rst](runs/36-release.rst)), is one `make
signoff` from a clean clone of that commit into an empty `build/`. It rebuilt every level bit for bit as run 35 and
gave SIGNOFF PASS at all three levels with their lock and record checks, and every check of the project's own passed
but one: "21 passed, 2 failed" in 68 minutes. The project's estimate of the bank's static drop with every cell at the
timer's default activity (`make ir-default-activity`) read 1.50% on VDD and 1.53% on VSS against the bank's 1% share,
and its bad-input step failed with it, because that step expects the other rail to pass. The timer propagates the
default activity through the written product's rows of XOR gates to 21 to 36 transitions a cycle on single nets,
where release 2.1's multiplication read 0.48%. Sign-off's own `ir` check on the workload reads 0.15% in the bank and
2.44% through `hdr_pipe` and the top. The miss stands in `tb/pending`, so release 2.3 is not signed off in full by the
project's definition, which asks that every script of `make signoff` pass. The documents and records follow the
release commit.

Release 2.2 is commit bfa314a, release 2.1's design built bit for bit, with the written refill tried and not released
(run 33); its release run is run 34 ([runs/34-release.rst](runs/34-release.rst)).

Release 2.1 is commit 20068b2 (run 29). Its first release run, run 30, ended with two bad inputs that still followed
release 2.0's netlists. Run 31 ([runs/31-release-2.1-run.rst](runs/31-release-2.1-run.rst)), one `make signoff` from
a clean clone of commit 597e717 (release 2.1's design with those bad inputs fixed), passed all 19 steps and rebuilt
every level bit for bit as run 29, so it is release 2.1's release run beside run 30.

Release 2.0 is commit a9094d0 (run 24) and release 1.2 commit 8b5eb81, the same function at 1.0 GHz
([runs/17-release.rst](runs/17-release.rst)). Each stays buildable from its own commit with `make signoff` into an
empty `build/`, and so do release 1.1 (commit 75ea952) and release 1.0 (commit f6f6fb9). The locked testbench and
limits are those of release 2.0, so release 2.0's lock check still passes, while in a build of release 1.2 or earlier
it fails at every level and every other check comes out as before (doc/release.rst, Building earlier releases).

## Targets and results

Every figure comes from release 2.3's release run, run 36 at commit 35e3b38, whose layouts are run 35's bit for bit,
unless the row names another source. `hdr_pipe` is release 2.1's layout, so its figures are also run 29's. Sign-off
figures are the sign-off command's own (`report.json` of each level) through `signoff/LEVEL_1g2.toml`, with excerpts in
[runs/signoff/](runs/signoff/) (`LEVEL_1g2.txt`) and the recorded figures in [runs/signoff.csv](runs/signoff.csv).
Release 2.1's figures are run 29's, and releases 2.1 and 2.2 share them. Layout runs are tabled in
[runs/runs.rst](runs/runs.rst).

| target | specification (2.3) | result (2.3) | releases 2.1 and 2.2 | source |
|---|---|---|---|---|
| power | no level above release 2.1 at TT on the workload: bank 37.956 mW, hdr_pipe 45.490 mW, the top's own cells 3.721 mW, slice 201.032 mW | slice 200.627 mW; rule_bank 37.856 mW, hdr_pipe 45.490 mW, the top's own cells 3.712 mW | slice 201.032 mW; 37.956, 45.490 and 3.720 mW | sign-off `power`; `make check-targets` |
| power at SS and FF | (hand-off) estimates beside sign-off's TT | slice 184.6 mW at SS, 190.5 mW at TT, 200.2 mW at FF (estimates, one bank's traffic four times); the four bank instances 147.9 mW from their own traffic against 140.7 mW as four copies of `u_bank0` | 184.5, 190.5, 200.2 mW; 148.0 against 140.7 mW | `make power-corners`, `make power-banks` |
| clock, `func` | 1.2 GHz (833 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty; at least 5 ps of setup at every level and flat | setup slack at SS: rule_bank +10.0 ps, hdr_pipe +7.0 ps, top +10.9 ps; flat across all levels +6.2 ps (`ts_ns[15]` into `ts_q[9]`) | +30.0, +7.0, +16.3; flat +8.4 ps | sign-off; `make flat-timing` |
| hold | 8 ps uncertainty at SS and FF; at least 5 ps at every level and flat | hold slack at FF: rule_bank +11.7 ps, hdr_pipe +11.8 ps, top +11.3 ps; flat +11.9 ps | +11.1, +11.8, +9.4; flat +11.3 ps | sign-off; `make flat-timing` |
| mode `shift` | scan shift at 100 MHz | setup at SS: flat +887.1 ps; hold as in `func` | flat +880.1 ps | sign-off; `make flat-timing` |
| I/O | header input 450 ps, header output 500 ps, timestamp input 550 ps, as in release 1.2 | constrained so at the slice's pins in both modes; met at every corner | the same | `constraints/upf_slice.*.sdc`, sign-off |
| header rate | one header every two cycles; at least 595.24 Mpps for 400 Gb/s of 64-byte frames | 2.0 cycles a header over 6,000 headers, 600.24 Mpps at 833 ps | the same | bench run `workload` at sign-off; sign-off `goals` |
| lookup latency | at most 8 cycles without contention, identical at every bank | 8 cycles at `u_bank0` to `u_bank3`, as candidate A and B, on the routed netlists (table below) and in the sign-off bench | the same | `make check-latency`; sign-off `goals` |
| port budgets | one abstract and one set of budgets for the four banks, both sides of every partition port within its share in flat timing | every partition port within its share on both sides at every bank instance and `hdr_pipe`; least margin 10.0 ps (`hdr_pipe`'s side of `hin_data[299]`, 281.0 of 291 ps), the top's side of the stream inputs 497.6 of 512 ps; at least 24.7 ps of setup and 14.0 ps of hold across every boundary | least margin 9.9 ps | `make flat-timing` |
| clock tree | one clock; each level's tree built to 30 ps of skew, the bank's to 25 ps | skew at sign-off 22.1 ps (bank), 22.7 ps (hdr_pipe), 28.5 ps (top); port registers within 11.1, 12.6 and 21.0 ps of their level's mean (limit 41.65 ps); the bank's latency 233.5 ps at SS in its view | 18.3, 22.7, 28.3 ps; port 24.3 ps; 232.8 ps | sign-off; run 35 |
| outline | release 1.2's outline and pins; the bank within release 2.1's | 366.066 x 300.510 um, all LEF pins as in release 1.2; hdr_pipe 184.518 x 96.120 um; bank 171.342 x 92.340 um | bank 171.774 um wide | sign-off `goals`; `make check-targets` |
| utilization at the start | 52% in the banks and `hdr_pipe` | bank 52.3%, hdr_pipe 52.0% | 52.4%, 52.0% | `make check-targets` |
| plain channels | at most 12 um | none between macros: every pin edge faces rows | the same | doc/plan.rst, `make check-floorplan-rule_bank` |
| layers | partitions M1 to M6; top M1 to M7, one M7 track in three empty | no signal above M6 in a partition or M7 at the top; every reserved M7 track blocked and unused | the same | `make check-targets` |
| Vt mix | SLVT at most 25% at every level and across the slice | rule_bank 12.3%, hdr_pipe 5.3%, top 3.5%; slice 9.4% (9,124 of 97,099 cells) | 11.1%, 5.3%, 3.6%; 8.7% | `make check-targets` |
| static IR drop | 3% per rail at 3.0 mW a memory: 1% in each partition, 2% at the top | rule_bank 0.15%, hdr_pipe 0.92%, top 1.52%; 2.44% at worst through hdr_pipe and the top | 0.20%, 0.92%, 1.52%; 2.44% | sign-off `ir`; `make check-targets` |
| IR drop at the default activity | (estimate) the bank within its 1% share with every cell at the timer's default activity | missed: 1.50% on VDD, 1.53% on VSS, 19.40 mW of cells, with the written product's XOR rows at up to 36 transitions a cycle; listed in `tb/pending` | 0.48%, 0.49% | `make ir-default-activity` |
| global route | no overflow at placement or after the tree (design review R10) | none at any level, at placement and after the tree | none | `make check-floorplan-LEVEL` |
| equivalence | every compare point of every level proved, every routed netlist proved equal to its RTL | every compare point of every level proved (the bank's 154 outputs, 2,340 next states and 973 macro inputs), none on random runs; every routed netlist equal to its RTL | the bank's 89 refill and colour points on 64 random runs | sign-off `rtl`; `make eq-LEVEL` |
| written refill | equal to the multiplication at every rate and tick count, seen to fail on a wrong row | 4,299,317,248 input sets, no difference; a row shifted by one bit gives 4,863,312 differences | the same, as a test file | `make check-refill`, `make check-refill-case` |
| cells | about 111,000 placed (estimate) | placed 14,559 a bank, 32,613 hdr_pipe, 6,250 top (97,099) | 96,685 | sign-off; `make check-targets` |
| spare cells | (hand-off) gates and one scan flip-flop in every cluster | 425 a bank, 1,292 in hdr_pipe, 170 at the top, none used, each type within reach of every row; every spare flip-flop clocked through the tree and on a chain | the same | `make check-targets` |
| scan | every flop on a chain | 16 chains: 1,168 and 1,171 a bank, 2,746 to 2,750 in hdr_pipe, 237 to 241 at the top; 5,564 bits shifted through the routed netlists | 1,238 and 1,247 a bank | `make check-scan` |
| reset | no control output unknown after reset | none from cycle 5 of reset to cycle 622, over 48 headers, on the routed netlists | the same | `make check-reset-x` |
| sign-off | SIGNOFF PASS at every level | rule_bank_1g2 PASS, hdr_pipe_1g2 PASS, upf_slice_1g2 PASS in the release run (run 36), with the lock and record checks | PASS at every level (runs 30, 31 and 34) | sign-off |
| CI | within about 20 minutes | 14 passed, 0 failed in 1,052 s on a clean clone of commit 924543c with an empty HOME, beside the release run (run 36) | 14 passed in 893 s (run 34) | `.ci/run` |

### Lookup latency per bank

Measured by `make check-latency` on the routed netlists of run 36, from `req_valid` at `u_hdr_pipe` to its response
register.

| bank instance | candidate A | lookups as A | candidate B | lookups as B |
|---|---|---|---|---|
| `u_bank0` | 8 cycles | 9 | 8 cycles | 8 |
| `u_bank1` | 8 cycles | 7 | 8 cycles | 7 |
| `u_bank2` | 8 cycles | 7 | 8 cycles | 4 |
| `u_bank3` | 8 cycles | 4 | 8 cycles | 8 |

## What is closed and what is open

Closed: the specification and its reviews (design review D1 to D6 for release 2.3's changes), the reference model,
the RTL with release 2.1's clock gates and release 2.3's written refill, the locked testbench, coverage and mutants
above their bars at every level, constraints for both modes at 833 ps, synthesis, scan, floorplans at 52% starting
utilization in release 1.2's outline and pins, spare cells with spare flip-flops, placement, clock trees within their
bounds, global route without overflow at every level, routing, GDS, abstracts and hand-off views at every level,
sign-off's proof of every compare point of every level, equivalence of every level's routed netlist to its RTL, flat
timing with 5 ps of margin and both sides of every partition port judged against its budget, the scan shift through
every chain, the per-bank lookup latency and the reset check on the routed netlists, the IR-drop split, the power
targets held to release 2.1's figures, and SIGNOFF PASS at all three levels. `tb/pending` lists the one miss below.

Open, each for the reason given:

- The SRAM views are typical only and are derated by 10% at every corner, so the macros' timing and power are
  estimates, and so is the saving of the memory clock gates, which follows the model's charge on every clock edge.
- Power at SS and FF is estimated by the project's own script from one bank's traffic, and the four bank instances
  differ by up to 10.3% with their own traffic (`make power-banks`), which sign-off's count of one bank's run four times
  leaves out. Dynamic IR drop and the clock arrival across the slice at TT were not measured.
- The top's own cells draw 3.712 mW against the 3.721 mW they are held to. Across the top builds of run 35 they ran
  from 3.71 to 3.86 mW, mostly with where the clock step's repair leaves the stream-port buffers, which set their
  output wires between 3,111 and 7,170 um. The top's tree is one level deeper than release 2.1's, the banks' registers
  stand 46 ps ahead of the top's, and the ECO puts 290 hold cells on the banks' responses for it.
- The top's flow counts the partitions' budgets from their midway clock arrival, so the derate of the top's tree up to
  a partition's clock pin falls on the partition's side, as flat timing counts it, and only flat timing holds it
  (design review D1). The flow's own setup figure (-0.8 ps at SS) lies below sign-off's +10.9 ps, which times the
  partitions by their views.
- Margins are thin on the stream and timestamp inputs: `hdr_pipe` +7.0 ps of setup at sign-off and 10.0 ps of its
  291 ps share in flat timing, and flat setup +6.2 ps into `ts_q[9]`.
- `make ir-default-activity`, the project's estimate of the bank's drop with every cell at the timer's default
  activity, fails at 1.50% against the 1% share, and its bad-input step with it. The timer adds up transition densities
  through the written product's XOR rows to 21 to 36 transitions a cycle on single nets, which no cycle-based activity
  reaches, and sign-off's `ir` check on the workload reads 0.15%. The estimate stays as it is, listed in `tb/pending`.
- The beat registers' gates still open on ready alone. On the sustained workload that costs 0.004 mW; a trial with
  gates at their registers missed setup at the stream inputs (run 27).

## Building and testing

The test command is `make ci` (what `.ci/run` calls), which runs `scripts/ci.sh` in 14 steps, each with its own
verdict. It runs the sign-off command's lock, design, bench, coverage and mutant checks of every level's 1.2 GHz
configuration side by side with `make check-refill`, takes `hdr_pipe` through global placement and the scan stitch with its constraint, macro
and supply checks, proves that netlist equal to the RTL, runs the floorplan check on it and the bad inputs of the flow
and floorplan checks, and runs an early sign-off of the placed `hdr_pipe` and of the synthesized bank and top (the top
after the partitions' abstracts). It ends with the count of steps passed and failed, and fails on any failed step or a
step without a verdict.

`make signoff` runs `scripts/signoff.sh`. It builds every level from synthesis to GDS with `make handoff`, which
writes the hand-off views into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, constraints by
mode and corner, the spare cell lists and the slice's flat netlist, with a `MANIFEST`) and loads every constraints
file in a plain timer. It then signs off `rule_bank_1g2`, `hdr_pipe_1g2` and `upf_slice_1g2` in that order into
`build/signoff/CONFIG`, runs the floorplan check of each level, `make flat-timing` (flat timing across the three
levels, with both sides of every partition port against its budget), `make check-targets` (SLVT shares, outline and
pins against release 1.2's abstract, start utilization, pin edges, layers, the M7 reservation, the IR split and the
spare cells, power against release 2.1's figures and the bank's die against release 2.1's outline), `make
check-netlist` (scan shift through every chain, unknown control outputs after reset, and the lookup latency of each
bank instance, on the routed netlists), `make ir-default-activity` (the bank's static drop at the default activity)
and `make check-refill`. Last, each of these checks must fail on its bad inputs from `tests/cases/`.

Single stages are `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `clock-LEVEL`, `route-LEVEL`, `gds-LEVEL`,
`abstract-LEVEL` and `eq-LEVEL`, and `make timing-classes-LEVEL` classes the failing setup endpoints of a level's final
layout. `make gds-picture-LEVEL`, `congestion-map-LEVEL` and `spares-picture-LEVEL` draw the pictures into
`build/LEVEL/`. Power is split by unit and category from a level's sign-off with `make power-breakdown` (its
sign-off folder in `SIGNOFF_DIR`), estimated at a stage and corner with `make power-estimate-LEVEL STAGE=placed|final
CORNER=SS|TT|FF`, for every level and corner with `make power-corners`, and for each bank instance from its own
traffic with `make power-banks`. `make clock-tree` tabulates a level's clock tree by depth and by clock gate
(`CLOCK_LEVEL`, `CLOCK_STAGE`). `make area-breakdown` splits a level's cell area by unit and kind at synthesis,
placement and final (`AREA_LEVEL`, the bank by default), and `make spine-tracks` counts the tracks and wires of the
top's spine by layer. `build/` may be a link to a folder with room for about 6 GB.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. Synthesis, the
router and layout tool, the simulator and the equivalence checker are described in [tools/README.rst](tools/README.rst),
with their versions and which step each runs. Pictures use OpenROAD and KLayout, and the GDS merge KLayout, on the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).
