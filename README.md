# Ivrea-SRL

Ivrea-SRL is the shared-register loader of one GPU core. It takes tasks from
the tile scheduler, looks up the register state that each task needs in a
4-way table of 128 entries with reference counts, allocates and loads missing
state over an AXI4 read master into a 16-bank register store of 8,192 32-bit
registers, and issues each task once its state is resident. Four
execution-cluster read ports read the store through a two-level crossbar, and
the texture unit's 272-bit return bus crosses the block in exactly two
register stages. Configuration and counters sit behind an APB slave on its own
clock. The block is one flat ASAP7 level with 16 `fakeram_256x64` bank RAMs,
4 `fakeregfile_32x46` tag RAMs and about 66,000 standard cells, clocked at
800 MHz, built with OpenROAD-flow-scripts.

![Placed block](doc/placement.png)

The picture is the placed database of the run recorded in
`runs/placement.rst`: bank RAMs in two rows of eight along the north and south
edges with their pin edges facing the channels, the tag RAMs at the south
edge of the central band, and the control logic in the band and the centre
column.

**Status: not signed off.** The RTL, testbench, Murphi models and the flow
through placement are complete, and the clock tree is built and repaired
(run `cts4`). The block is not routed yet, so no GDS exists and the whole
sign-off run has not been made. The RTL is not frozen. Every open item stands
in `signoff/pending`, among them one testbench miss in `+test=reset_core` (an
APB access set up on the second `pclk` edge after a core reset is served,
where the interface gives PSLVERR).

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner (SS 0.63 V 100 C, 5% OCV) | 1.25 ns, WNS >= 0 | +35.7 ps after placement (ideal clocks); -2.4 ps on one endpoint after the clock tree (estimated wires) | `place9`, `cts4` in `runs/` |
| hold at the fast corner | no violation | +4.6 ps after the clock tree and repair (2,700 hold buffers) | `cts4` |
| skew of port registers | within 62.5 ps of the mean | -36.6 to +40.3 ps (slow), -22.0 to +27.0 ps (fast), first tree before repair | `cts2`, `runs/clock_tree.rst` |
| hit issue rate | 1.0 | 1.0 | `+test=workload` |
| read latency, every port to every bank, no conflict | at most 6 cycles | 5 | `+test=latency` |
| pass-through latency | exactly 2 cycles | 2 | `+test=latency`, `+test=workload` |
| reference-count update | 1 cycle | 1 | `+test=workload` |
| RTL line and branch coverage | 90% | 98.7% lines, 98.0% branches, before the last `reset_core` cases | `signoff run --only coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 17 of 20 (survivors in the arbiter's eligibility, the allocator's group decode, the run search, the reclaim request, the wait flag and the APB response gate still need better tests) | `signoff run --only mutants` |
| cells | about 50,000 | 66,346 synthesised (51,231 without inverters and buffers) | `runs/first_synthesis.rst` |
| SLVT share | at most 32% of cells | 25.8% of placed standard cells | `scripts/vt_share.py` on the placed database of a clean-checkout run of `make test` |
| static IR drop | 3% per rail | not run yet | |
| setup and hold in `shift`, extracted parasitics | no violation | not run yet (needs the routed database) | |
| routing, DRC, LVS, antennas | clean | not run yet | |

The testbench figures come from `signoff run signoff/ivrea_srl.toml --only
lock,design,bench,coverage` on the present RTL. Coverage was measured before the
first-access cases were added to `+test=reset_core`; it cannot be measured while
that run fails, so it stands in `signoff/pending`. Figures that rest on
the SRAMs' typical-only timing views are estimates.

## Running

The test command, which CI runs on every landing through `.ci/run`:

    make test

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants), the flow through detailed placement, the early constraint check on
the placed database, the floorplan and scan rules, and the project's own
checks (scan shift through every chain, four-state reset, SLVT share).
`make model` runs the Murphi models (outside CI, about 4 minutes).
`make signoff` rebuilds the flow to GDS and runs the whole sign-off and the own
checks (hours).

## Tools

The project needs `signoff` (the installed sign-off command, version 1.6d),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in slang front
end), Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of the flow.
`rumur` (Debian) is needed for `make model`. `.ci/run` installs the Debian
packages that the checks call. The block is signed off only by a `SIGNOFF
PASS` of `signoff run signoff/ivrea_srl.toml` together with the own checks.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `ivrea_srl` |
| `macros/` | simulation models of the two SRAM macros |
| `model/` | reference model for the testbench, Murphi models |
| `tb/`, `tests/` | top-level testbench, unit benches, scan and reset benches |
| `flow/` | ORFS configuration, constraints by mode, Tcl hooks |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | table of runs and records of the runs that decided something |
