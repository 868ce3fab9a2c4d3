# OZONA-TRG

OZONA-TRG is the MIPI C-PHY decode trigger of an oscilloscope's acquisition
ASIC. It samples three C-PHY trios at 16 phases per clk_samp cycle, recovers
their symbols, frames and demaps them into 16-bit words, aligns the trios
across up to 1,024 UI of skew, and raises a trigger 13 clk_qtr cycles after a
programmed header or payload pattern. It writes one 128-bit record per packet
into a ping-pong decode table of four SRAMs, read over a valid/ready stream or
AHB. It is built flat in ASAP7 at 1.0625 GHz with clk_samp / 2 and / 4
domains, about 50,000 cells and seven SRAMs.

![Layout](doc/layout.png)

## Status

**SIGNOFF PASS** on the layout of the RTL frozen at 4096d14 with the grid of
f9e9985: `signoff run signoff/ozona_trg.toml` passed 28 checks in both modes
(func and shift) at SS, TT and FF, with five not applicable (frozen, antenna,
rebuilt, levels, faults) and record written for the first time. The project's
own scripts pass on the same final layout: scan shift, four-state reset, clock
insertion and skew, SLVT share and utilisation. The layout of that run was
built from a clean clone by the committed make targets and then signed off in
the working tree; the run is recorded in
[runs/2026-12-20-signoff-route4.rst](runs/2026-12-20-signoff-route4.rst).

RTL freeze is declared at commit 4096d14. The outline (52% starting
utilisation, 1.25 to 1) is fixed from there, and a later RTL change needs a
reason from a report, a review or a failing test.

Open, and not covered by the sign-off:

- The seven-symbol demapping is the design's own radix-5 rule, and the header
  layout follows CSI-2 only in outline (see the specification, Demapping).
- Three of the 30 mutants over all modules and one of the 20 in control logic
  survive, above the bars; each needs a stimulus that no port can time closely
  enough, or changes power only. They are listed in
  [runs/2026-12-20-mutants.rst](runs/2026-12-20-mutants.rst).
- In zero-delay simulation a divided-clock register sees the value that a
  clk_samp register launches on the same edge, which silicon does not. Every
  clk_samp to divided-clock crossing is therefore built so that its value is
  stable at the shared edge, and only timing analysis checks those paths.
- The DRC deck ran on 48 of the die's 238 windows, as the sign-off command
  samples them.

The design is one flat level, so sign-off's own timing is already flat timing.
The SRAMs have typical-only timing views, so every path through them is an
estimate with a 10% derate. `signoff/pending` holds one item of the project's
own: the locked cell limit is twice the planned size.

| Target | Limit | Measured | Source (route-4) |
|---|---|---|---|
| Setup at SS, 5% OCV, func / shift | >= 0 | +144.1 ps / +4.31 ns | whole sign-off |
| Hold at FF, func / shift | >= 0 | +9.8 ps / +10.9 ps | whole sign-off |
| Clock insertion, clk_samp | <= 350 ps | 310.6 ps | `checks/clock_tree`, final database |
| Clock insertion, clk_half / clk_qtr | <= 420 ps | 315.0 / 333.3 ps | `checks/clock_tree`, final database |
| Skew within a domain and at crossing pairs | <= 80 ps | 46.1 ps | `checks/clock_tree`, final database |
| Clock slew at TT | <= 60 ps | 29.6 ps | whole sign-off |
| SLVT share of cells | <= 28% | 0.06% | `checks/slvt_share` |
| Starting / final utilisation | 52% | 51.9% / 59.1% | `checks/utilisation` |
| Outline | 1.25 : 1 | core 127.44 x 159.84 um (1.254), die 131.76 x 164.16 um | whole sign-off |
| Signal layers | M1 to M7, M8 and M9 power | as limited | whole sign-off routing |
| Static IR drop, each rail | <= 3% | 1.81% (12.7 mV), fed at the M9 pins | whole sign-off |
| Power, workload at TT | | 48.1 mW, 34.2 mW of it in the SRAMs | whole sign-off |
| Decoded rate, slowest trio | >= 4.0 Gsym/s | 4.1534 Gsym/s | testbench workload |
| Lost packets | 0 | 0 | testbench workload |
| Records with rec_ready high | one per clk_qtr cycle | 0 gap cycles | testbench banks |
| Trigger latency | <= 13 clk_qtr cycles | exactly 13 from the aligned cycle | testbench latency and skew |
| Cells | about 50,000 | 49,724 synthesized, MATCHERS = 6 | whole sign-off size |
| Router violations, overflow | 0 | 0, 0 | whole sign-off; global route log |
| DRC, LVS | no class beyond a stock block's | pass, pass | whole sign-off |
| Coverage, lines / branches | >= 90% | 98.3% / 96.6% | whole sign-off |
| Mutants caught, all / control | >= 85% / 70% | 90% / 95% | whole sign-off |
| Scan chains flushed | 16 | 16, longest 732 flops | `make scan-check` on the final netlist |
| No unknown control output after reset | pass | pass | `make four-state` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports and registers), implementation plan (sizes, floorplan, clocking), integration notes, design review |
| `rtl/` | the SystemVerilog RTL, one module per file; `macros/` holds the SRAM simulation models |
| `model/`, `tests/cases/` | the reference model and the generated test cases it checks |
| `tb/` | the top-level testbench (`tb/ozona_tb.sv`) and the unit testbenches (`tb/unit/`) |
| `constraints/` | one SDC per mode: `func.sdc`, `shift.sdc` |
| `flow/` | the layout stages (OpenROAD commands), their settings and the make rules |
| `checks/` | the project's own checks: floorplan, clock insertion and skew, SLVT share, utilisation, scan shift, four-state reset |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the four tools listed in [tools/README.rst](tools/README.rst), with the
OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), KLayout, Verilator,
Python 3 with pytest, and GNU make.

## Commands

The test command, which CI runs on every landing:

    make test

It runs the model's unit tests, checks that the generated cases are current,
runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through
global placement with its checks, the floorplan check, the early sign-off run
on the placed design, the equivalence proof of that netlist against the RTL,
and the four-state reset simulation. It also shows the four-state run and the
layout checks failing on their bad inputs. It takes about 14 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
project's own checks (the scan shift simulation on the final netlist, the
four-state reset, the clock, SLVT and utilisation checks) and the whole
sign-off. `make views` builds the hand-off
set (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/views`.

`build/` is a working folder and is never committed.
