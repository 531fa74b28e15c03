# Gwyniad-UPF

Gwyniad-UPF is the 5G user-plane rule-match and GTP-U edit engine of a DPU, one slice for each 400 Gb/s port. It takes
a 128-byte header every two cycles, 600 Mpps at 1.2 GHz. It parses outer IPv4, UDP and GTP-U with the PDU session
container and the inner five-tuple, looks the flow up in two candidate buckets of 4 slots in different banks, counts
the winning rule and runs its two-rate meter, and removes or builds the tunnel headers. Misses are punted to the Arm
cores. It is built in ASAP7 in three levels: the top `upf_slice`, the header pipeline `hdr_pipe`, and the rule bank
`rule_bank`, placed four times from one abstract, with 32 SRAM macros in all.

<img src="runs/40/upf_slice_gds.png" width="360" alt="upf_slice GDS: four banks around the spine, hdr_pipe on the south edge">

## Release 2.4

Release 2.4 is commit 44e6311, signed off by run 40 (`make signoff`: 25 passed, 0 failed; runs/40-release.rst). It
builds the bank's grid over the refill's product rows, places the top's port buffers by its floorplan and balances
the banks' clock pins against the top's registers.

## Targets and results

Release 2.4's figures are run 40's, release 2.3's run 36's. Sources are sign-off checks and make targets.

| target | specification | release 2.4 | release 2.3 | source |
|---|---|---|---|---|
| power, TT | each level within release 2.1's: bank 37.956, hdr_pipe 45.490, top's own 3.721, slice 201.032 mW | slice 199.744 mW; bank 37.674, hdr_pipe 45.490, top's own 3.559 mW (3.584 with 2.3's bank) | slice 200.627 mW; bank 37.856, hdr_pipe 45.490, top's own 3.712 mW | sign-off `power`, `check-targets` |
| power at SS and FF | estimates beside sign-off's TT | slice 183.9, 189.6, 199.0 mW at SS, TT, FF; banks 147.2 mW | slice 184.6, 190.5, 200.2 mW; banks 147.9 mW | `power-corners`, `power-banks` |
| clock, `func` | 1.2 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty; setup at least 5 ps | bank +17.1, hdr_pipe +7.0, top +21.7 ps; flat +8.4 ps | bank +10.0, hdr_pipe +7.0, top +10.9 ps; flat +6.2 ps | sign-off, `flat-timing` |
| hold | 8 ps uncertainty at SS and FF; at least 5 ps | bank +11.5, hdr_pipe +11.8, top +12.1 ps; flat +11.9 ps | bank +11.7, hdr_pipe +11.8, top +11.3 ps; flat +11.9 ps | sign-off, `flat-timing` |
| mode `shift` | scan shift at 100 MHz | flat setup +897.7 ps | flat setup +887.1 ps | sign-off, `flat-timing` |
| I/O | header input 450 ps, output 500 ps, timestamp input 550 ps | met at every corner | met at every corner | sign-off |
| header rate | one header every two cycles, at least 595.24 Mpps | 2.0 cycles, 600.24 Mpps | 2.0 cycles, 600.24 Mpps | bench `workload` |
| lookup latency | at most 8 cycles, the same at every bank | 8 cycles at every bank, as A and B | 8 cycles at every bank, as A and B | `check-latency` |
| port budgets | one set for the four banks, both sides of every port within its share | least margin 11.2 ps | least margin 10.0 ps | `flat-timing` |
| clock tree | skew 30 ps, the bank's 25 ps | bank 23.7, hdr_pipe 22.7, top 27.3 ps | bank 22.1, hdr_pipe 22.7, top 28.5 ps | sign-off |
| top's hold cells | at most about 100 | 68 | 290 | run record |
| banks' registers ahead of the top's | release 2.1's 15 to 24 ps | 15.3 to 20.0 ps | 46 ps | run record |
| top's port buffers | placed and fixed by the floorplan, kept to the end | 1,182 unmoved, 3,106 um of wire | not fixed, 7,857 um | `check-port-buffers` |
| outline | release 1.2's outline and pins, the bank within release 2.1's | unchanged | 366.066 x 300.510 um, bank 171.342 um wide | `check-targets` |
| utilization | 52% at the start in banks and hdr_pipe | 52.3%, 52.0% | 52.3%, 52.0% | `check-targets` |
| plain channels | at most 12 um | none | none | `check-floorplan-LEVEL` |
| layers | partitions M1 to M6, top M1 to M7 with one M7 track in three empty | met | met | `check-targets` |
| Vt mix | SLVT at most 25% | bank 13.5%, hdr_pipe 5.3%, top 2.0%, slice 10.0% | bank 12.3%, hdr_pipe 5.3%, top 3.5%, slice 9.4% | `check-targets` |
| static IR | 3% per rail: 1% a partition, 2% at the top | bank 0.15%, hdr_pipe 0.92%, top 1.52%; 2.44% in all | bank 0.15%, hdr_pipe 0.92%, top 1.52%; 2.44% in all | sign-off `ir` |
| IR at default activity | (estimate) the bank within 1% | 0.81% VDD, 0.83% VSS | missed: 1.50% VDD, 1.53% VSS | `ir-default-activity` |
| global route | no overflow after placement or the tree | none | none | `check-floorplan-LEVEL` |
| equivalence | every compare point proved, routed netlists equal to RTL | every point of every level | every point of every level | sign-off `rtl`, `eq-LEVEL` |
| written refill | equal to the multiplication | 4,299,317,248 input sets, no difference | 4,299,317,248 input sets, no difference | `check-refill`, `check-refill-case` |
| cells | about 111,000 placed (estimate) | 95,177 | 97,099 | sign-off |
| spare cells | gates and a scan flip-flop in every cluster | as release 2.3, none used | 425 a bank, 1,292 hdr_pipe, 170 top, none used | `check-targets` |
| scan | every flop on a chain | 16 chains, 5,564 bits shifted | 16 chains, 5,564 bits shifted | `check-scan` |
| reset | no control output unknown after reset | none | none | `check-reset-x` |
| sign-off | SIGNOFF PASS at every level | PASS at all three levels | PASS at all three levels | `signoff` |
| CI | about 20 minutes | 14 passed in 962 s | 14 passed in 1,052 s | `.ci/run` |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs sign-off's lock, design, bench, coverage and mutant
checks of every level, takes `hdr_pipe` through global placement, proves that netlist equal to the RTL and runs the
early sign-off checks, in 14 steps.

`make signoff` builds every level from synthesis to GDS and the hand-off views (`make handoff`, into
`build/handoff/`), then signs off `rule_bank_1g2`, `hdr_pipe_1g2` and `upf_slice_1g2`. It runs the project's own
checks after that (`flat-timing`, `check-targets`, `check-netlist`, `ir-default-activity`, `check-port-buffers`, `check-refill`, the
floorplan checks), and each must also fail on its bad inputs in `tests/cases/`.

Single stages are `synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `clock-LEVEL`, `route-LEVEL`, `gds-LEVEL`,
`abstract-LEVEL` and `eq-LEVEL`. Analysis targets are listed in doc/release.rst, Building and checking. `build/`
may be a link to a folder with room for about 6 GB.

## Tools

The `signoff` command is the project's sign-off, and only SIGNOFF PASS is signed off. Synthesis, the router and layout
tool, the simulator and the equivalence checker are described in [tools/README.rst](tools/README.rst), with their
versions and the step each runs. Pictures use OpenROAD and KLayout, and the GDS merge KLayout, on the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

## Open items

| item | release 2.4 |
|---|---|
| SRAM views typical only, derated 10%, so macro timing and power are estimates | open |
| power at SS and FF estimated, bank instances up to 10.3% apart | open (run 40) |
| dynamic IR drop and clock arrival at TT not measured | open |
| top's tree derate on the partition side held only by flat timing (design review D1) | open |
| thin margins on the stream and timestamp inputs | open: 11.2 ps at `hin_data[97]` |
| beat registers' clock gates open on ready alone | open |
| bank's drop at the default activity over its 1% share | closed: 0.81%, 0.83% (run 40) |
| top's own cells 9 uW within their power limit | closed: 162 uW, 137 uW with 2.3's bank (run 39) |
| trees' skew bounds read from sign-off's figure; no project check fails on them | open |
| with 2.3's bank views, top hold +6.3 ps and one leaf 27.6 ps early (run 39) | open |

The plan, interface, design review, verification, integration notes, release notes and ECO plan are in [doc/](doc/),
and the runs are recorded in [runs/](runs/).
