# Hand-off views of the block rake

The block is delivered in two outlines, each with its own folder: `base/` holds the views of the
base outline and `final/` those of the final outline, which is implemented again from the routed
base. `make views` builds both folders in `build/views/`, and `make views-update-base` and
`views-update-final` copy them here. Every file is generated from the routed database of its
outline by `flow/views.mk`, and sign-off's `rebuilt` check (signoff/rake.views.toml) compares each
committed file with the one built again.

| File | Content | Generator |
|---|---|---|
| `rake.lef` | abstract: signal pins on Metal2 and Metal3, supply pins on TopMetal1, obstructions on Metal1 to Metal5 | `write_abstract_lef`, completed by `scripts/views_lef.py` |
| `rake.v.gz` | gate-level netlist without supply pins, for timing and simulation at the top | `write_verilog` in `flow/views_layout.tcl` |
| `rake_pg.v.gz` | gate-level netlist with `VDD` and `VSS` on every cell, for LVS and power-aware simulation | `write_verilog -include_pwr_gnd` in `flow/views_layout.tcl` |
| `rake_func.sdc`, `rake_shift.sdc` | constraints of each mode as signed off, with the port budgets' reference pins resolved | `write_sdc` in `flow/views_sdc.tcl` |
| `rake_MODE_CORNER.lib` | timing model of each mode at the slow, typical and fast corner | `write_timing_model` in `flow/views_model.tcl`, completed by `scripts/views_lib.py` |

The GDS (`rake.gds`, a copy of the signed-off stream) and the SPEF of each corner
(`rake_CORNER.spef`) are 70 to 90 MB each and are not committed. `make views` builds them in
`build/views/OUTLINE/`. The netlists are committed compressed (`gzip -n`).
