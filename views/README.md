# Hand-off views of the block rake

Each outline has its own folder, `base/` and `final/`, which `make views-update-base` and
`make views-update-final` fill from the views that `make views` builds in `build/views/`.
`eco/` and `eco_final/` hold the same views of the two outlines after the metal-only ECO of
`eco/field_good.patch` (`make views-eco` and `make views-eco_final`, committed with
`make views-update-eco` and `make views-update-eco_final`), which the ECO's sign-off runs check.
Every file is generated from the routed database of its outline (run 28, whose views the release
run of release 1.2, run 29, rebuilt equal) by `flow/views.mk`,
and sign-off's `rebuilt` check (signoff/rake.views.toml) proves each committed file equal to
the one built again.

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
