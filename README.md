# Gwyniad-UPF

Gwyniad-UPF is the 5G user-plane rule-match and GTP-U edit engine of a DPU, one slice for each 400 Gb/s port. It
takes a 128-byte header every two cycles, 600 Mpps at 1.2 GHz, which carries 400 Gb/s of 64-byte frames. It parses
outer IPv4, UDP and GTP-U with the PDU session container and the inner five-tuple, looks the flow up in two candidate
buckets of 4 slots in different banks, counts the winning rule and runs its two-rate meter, and removes or builds the
tunnel headers with their lengths and checksums. Misses are punted to the Arm cores. It is built in ASAP7 in three
levels: the top `upf_slice`, the header pipeline partition `hdr_pipe`, and the rule bank partition `rule_bank`, placed
four times from one abstract, with 32 SRAM macros in all.

<img src="runs/22/upf_slice_gds.png" width="420" alt="upf_slice GDS at 1.2 GHz, signal metals: four banks around the spine, hdr_pipe on the south edge">
<img src="runs/22/upf_slice_congestion_routed.png" width="420" alt="upf_slice global route after the clock tree, one track over at the south-east corner of u_bank2 beside the spine">

The specification is in [doc/](doc/): the plan with its floorplan and clocking ([doc/plan.rst](doc/plan.rst)), the
ports and registers ([doc/interface.rst](doc/interface.rst)), the design review
([doc/design_review.rst](doc/design_review.rst)), verification ([doc/verification.rst](doc/verification.rst)),
integration notes ([doc/integration.rst](doc/integration.rst)), the release notes ([doc/release.rst](doc/release.rst))
and release 1.2's ECO plan ([doc/eco.rst](doc/eco.rst)). Runs are recorded in [runs/](runs/).

## Release 2.0

Release 2.0 is the 1.2 GHz (833 ps) speed grade of the slice. It has release 1.2's function, closed at 833 ps as new
base layers of every level, in release 1.2's outline (366.066 x 300.510 um) and with its pins, so that a slice of either
grade fits the same place in the DPU. Release 1.2's two rules of `hdr_pipe` (PDU type 1 on uplink, reason 3 dropped)
stand in the RTL and the testbench instead of a patch. The one RTL change of the grade opens the clock gates of
`hdr_pipe`'s beat registers on ready alone (commit 26598d7), and nothing changes at the ports.
[doc/release.rst](doc/release.rst) lists the changes from release 1.2.

The figures below are those of run 22, the closure of the top at 833 ps and the build and sign-off of every level at
commit ede84b9 ([runs/22-closure-top-833ps.rst](runs/22-closure-top-833ps.rst)). All three levels gave SIGNOFF PASS
through their 1.2 GHz configurations, and flat timing, the target check, the netlist checks and the floorplan checks
passed on the same build.

Release 2.0 is commit a9094d0. Its release run, run 24 ([runs/24-release.rst](runs/24-release.rst)), is one
`make signoff` from a clean clone of that commit into an empty `build/`. It rebuilt every level bit for bit as run 22,
gave SIGNOFF PASS at all three levels with their lock and record checks, passed every check of the project's own and
made each fail on its bad inputs: "19 passed, 0 failed" in 69 minutes. A first release run, on commit 57b8647, failed
only two bad inputs, whose expected messages still followed release 1.2's layouts, and is recorded as run 23.

Release 1.2 is commit 8b5eb81, the same function at 1.0 GHz ([runs/17-release.rst](runs/17-release.rst)). It stays
buildable from its own commit with `make signoff` into an empty `build/`, and so do release 1.1 (commit 75ea952) and
release 1.0 (commit f6f6fb9). In such a build sign-off's lock check now fails at every level, because the locked
testbench and limits are release 2.0's, and every other check comes out as before (doc/release.rst, Building earlier
releases).

## Targets and results

Every figure comes from run 22 at commit ede84b9 unless the row names another source. Sign-off figures are the
sign-off command's own (`report.json` of each level) through `signoff/LEVEL_1g2.toml`, with excerpts in
[runs/signoff/](runs/signoff/) (`LEVEL_1g2.txt`) and the recorded figures in [runs/signoff.csv](runs/signoff.csv).
Layout runs are tabled in [runs/runs.rst](runs/runs.rst).

| target | specification (2.0) | result | source |
|---|---|---|---|
| clock, `func` | 1.2 GHz (833 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack at SS: rule_bank +17.8 ps, hdr_pipe +5.5 ps, top +12.9 ps; flat across all levels +7.2 ps | sign-off; `make flat-timing` |
| hold | 8 ps uncertainty at SS and FF | hold slack at FF: rule_bank +10.2 ps, hdr_pipe +10.3 ps, top +7.1 ps; flat +10.2 ps | sign-off; `make flat-timing` |
| mode `shift` | scan shift at 100 MHz | setup at SS: rule_bank +9187 ps, hdr_pipe +9172 ps, top +878 ps (the reset input's 1000 ps bound); flat +876.3 ps; hold as in `func` | sign-off; `make flat-timing` |
| I/O | header input 450 ps, header output 500 ps, timestamp input 550 ps, as in release 1.2 | constrained so at the slice's pins in both modes; met at every corner | `constraints/upf_slice.*.sdc`, sign-off |
| header rate | one header every two cycles, 600 Mpps at 1.2 GHz; at least 595.24 Mpps for 400 Gb/s of 64-byte frames | 2.0 cycles a header over 6,000 headers, 600.24 Mpps at 833 ps | bench run `workload` at sign-off; sign-off `goals` |
| lookup latency | at most 8 cycles without contention, identical at every bank | 8 cycles at `u_bank0` to `u_bank3`, as candidate A and B, on the routed netlists (54 lookups, table below) and in the sign-off bench | `make check-latency`; sign-off `goals` |
| port budgets | one abstract and one set of budgets for the four banks, both sides of every partition port within its share in flat timing | every partition port, crossbar, spine, stream and scan, within its share on both sides at every bank instance and `hdr_pipe`; least margin 8.0 ps (`hdr_pipe`'s side of `hout_data[204]`, 175.0 of 183 ps); at least 42.7 ps of setup (top into `hdr_pipe`'s beat registers) and 10.2 ps of hold across every boundary | `make flat-timing` |
| clock tree | one clock; each level's tree built to 30 ps of skew, the bank's to 25 ps | skew at sign-off 24.5 ps (bank), 25.5 ps (hdr_pipe), 42.5 ps (top); port registers within 14.4, 16.4 and 34.9 ps of their level's mean (limit 41.65 ps); every register of the slice between 363.7 and 489.1 ps at SS and between 216.3 and 293.3 ps at FF | sign-off; `make flat-timing` |
| outline | release 1.2's outline and pins; die at most 122,400 um2 (top), 19,600 (hdr_pipe), 18,600 (bank) | 366.066 x 300.510 um, aspect 1.218, 110,007 um2, all 1,259 LEF pins as in release 1.2; hdr_pipe 184.356 x 96.120 um, 17,720 um2; bank 171.612 x 92.340 um, 15,847 um2 | sign-off `goals`; `make check-targets` |
| utilization at the start | 52% in the banks and `hdr_pipe` | bank 52.4%, hdr_pipe 52.0%, cells with scan flip-flops over the rows, before the spare cells | `make check-targets` |
| plain channels | at most 12 um | none between macros: every pin edge faces rows; strips without rows of 4.0 um below and 2.17 um above the bank's macros | doc/plan.rst, `make check-floorplan-rule_bank` |
| layers | partitions M1 to M6; top M1 to M7, one M7 track in three empty | no signal above M6 in a partition or M7 at the top; 1,907 of 1,907 reserved M7 tracks blocked and unused, and free in the slice's LEF | `make check-targets` |
| Vt mix | SLVT at most 25% at every level and across the slice | rule_bank 11.7%, hdr_pipe 5.3%, top 21.8%; slice 10.2% (9,912 of 97,159 cells) | `make check-targets` |
| static IR drop | 3% per rail at 3.0 mW a memory: 1% in each partition, 2% at the top | rule_bank 0.19%, hdr_pipe 0.94%, top 1.72%; 2.65% at worst through hdr_pipe and the top; bank at the default activity 0.89% (estimate) | sign-off `ir`; `make check-targets`; `make ir-default-activity` |
| global route | no overflow (design review R10) | none at placement at any level; after the clock tree none in the partitions and 1 track on one edge at the top, at the south-east corner of `u_bank2` beside the spine, which detailed routing clears (0 DRC) | `make check-floorplan-LEVEL`, `reports/global_route.rpt` |
| cells | about 111,000 placed (estimate) | synthesized 11,212 a bank, 24,270 hdr_pipe, 3,209 top; placed 14,603 a bank, 32,349 hdr_pipe, 6,398 top (97,159) | sign-off |
| spare cells | (hand-off) gates and one scan flip-flop in every cluster | 425 a bank, 1,292 in hdr_pipe, 170 at the top, none used; every row within 14.7 um (bank), 13.5 um (hdr_pipe) and 101.4 um (top) of a free spare of each type; every spare flip-flop clocked through the tree and on a chain | `make check-targets`, `build/handoff/LEVEL/LEVEL_spares.txt` |
| scan | every flop on a chain | 16 chains: 1,238 and 1,247 a bank, 2,746 to 2,749 in hdr_pipe, 237 to 242 at the top, spare flip-flops included; 5,562 bits shifted through the routed netlists | `make check-scan` |
| reset | no control output unknown after reset | none from cycle 5 of reset to cycle 622, over 48 headers, on the routed netlists | `make check-reset-x` |
| sign-off | SIGNOFF PASS at every level | rule_bank_1g2 PASS, hdr_pipe_1g2 PASS, upf_slice_1g2 PASS, in run 22 and again in the release run (run 24), with the lock and record checks | sign-off |
| CI | within about 20 minutes | 13 passed, 0 failed in 890 s on a clean clone of commit a9094d0 with an empty HOME, run beside the release run (run 24) | `.ci/run` |

### Lookup latency per bank

Measured by `make check-latency` on the routed netlists of run 22 (commit ede84b9), from `req_valid` at `u_hdr_pipe`
to its response register. Flat timing holds at every bank instance on the same netlists.

| bank instance | candidate A | lookups as A | candidate B | lookups as B |
|---|---|---|---|---|
| `u_bank0` | 8 cycles | 9 | 8 cycles | 8 |
| `u_bank1` | 8 cycles | 7 | 8 cycles | 7 |
| `u_bank2` | 8 cycles | 7 | 8 cycles | 4 |
| `u_bank3` | 8 cycles | 4 | 8 cycles | 8 |

## What is closed and what is open

Closed: the specification and its reviews (design review G1 to G6 for the 1.2 GHz grade), the reference model, the RTL
at full size with four slots a bucket and release 1.2's change, the locked testbench, coverage and mutants above their
bars at every level, constraints for both modes at 833 ps, synthesis, scan, floorplans at 52% starting utilization in
release 1.2's outline and pins, spare cells with spare flip-flops, placement, clock trees, routing, GDS, abstracts and
hand-off views at every level, equivalence of every level's routed netlist to its RTL, flat timing with both sides of
every partition port judged against its budget, the scan shift through every chain, the per-bank lookup latency and
the reset check on the routed netlists, the IR-drop split, and SIGNOFF PASS at all three levels in run 22.
`tb/pending` lists no open item.

Open, each for the reason given:

- The SRAM views are typical only and are derated by 10% at every corner, so the macros' timing and power are
  estimates.
- Dynamic IR drop, power at SS and FF, and the clock arrival across the slice at TT were not measured.
- The top's flow holds its side of the port budgets with the slow corner's partition latency at every corner (design
  review C2). Its own view reads +0.1 ps of setup at SS (`u_bank2/scan_out[0]` to `scan_out[8]`) and -23.3 ps at FF
  (`hout_data[49]`) in `build/upf_slice/reports/timing_final_func_*.rpt`, where sign-off and flat timing, which judge
  the budgets at SS, pass.
- After the clock tree, global route of the top leaves 1 track over on one edge at the south-east corner of `u_bank2`
  beside the spine, where the channel's wires turn north. Detailed routing clears it with no DRC.
- The top's tree reads 42.5 ps of skew at sign-off, above the 30 ps that it is built to. Sign-off's check of the port
  registers passes (34.9 ps from the mean at most, limit 41.65 ps), and flat timing passes.
- Margins are thin at 833 ps: flat setup +7.2 ps, `hdr_pipe` +5.5 ps at sign-off, and the top's hold +7.1 ps on the
  timestamp inputs.
- Sign-off's equivalence of each partition's routed netlist to its RTL is not a full proof everywhere. In the bank 84
  of 8,526 compare points (the meter refill registers `u_update.s3_refill_c`) and in `hdr_pipe` 2 of 34,676
  (`u_back.u_result.outer_sum[14]` and `[16]`) rest on 64 random runs of 20,000 cycles, which found no difference.
- `hdr_pipe`'s static drop reads 0.94% on VSS against its 1% share, at the port buffers of the stream inputs, with each
  memory at 3.0 mW. With every cell at the default activity the bank's drop estimate reads 0.89% on VSS.

## Building and testing

The test command is `make ci` (what `.ci/run` calls), which runs `scripts/ci.sh` in 13 steps, each with its own
verdict. It runs the sign-off command's lock, design, bench, coverage and mutant checks of every level's 1.2 GHz
configuration side by side, takes `hdr_pipe` through global placement and the scan stitch with its constraint, macro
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
spare cells), `make check-netlist` (scan shift through every chain, unknown control outputs after reset, and the
lookup latency of each bank instance, on the routed netlists) and `make ir-default-activity` (the bank's static drop
at the default activity). Last, each of these checks must fail on its bad inputs from `tests/cases/`.

Single stages are `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `clock-LEVEL`, `route-LEVEL`, `gds-LEVEL`,
`abstract-LEVEL` and `eq-LEVEL`, and `make timing-classes-LEVEL` classes the failing setup endpoints of a level's final
layout. `make gds-picture-LEVEL`, `congestion-map-LEVEL` and `spares-picture-LEVEL` draw the pictures into
`build/LEVEL/`. `build/` may be a link to a folder with room for about 6 GB.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. Synthesis, the
router and layout tool, the simulator and the equivalence checker are described in [tools/README.rst](tools/README.rst),
with their versions and which step each runs. Pictures use OpenROAD and KLayout, and the GDS merge KLayout, on the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).
