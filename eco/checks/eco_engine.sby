# ============================================================================
# eco_engine.sby : formal checks of the changed update engine
# ============================================================================

[tasks]
rows      table
invariant table
miter

[options]
mode  bmc
table: depth 10
miter: depth 8

[engines]
smtbmc yices

[script]
rows:      read_slang --top eco_engine_rows btb_pkg.sv btb_update_engine.sv eco_spec_model.sv eco_engine_rows.sv
invariant: read_slang --top eco_engine_rows -D MARK_INVARIANT btb_pkg.sv btb_update_engine.sv eco_spec_model.sv eco_engine_rows.sv
miter:     read_slang --top eco_engine_miter btb_pkg.sv btb_update_engine.sv btb_update_engine_frozen.sv eco_spec_model.sv eco_engine_miter.sv
table:     prep -top eco_engine_rows
miter:     prep -top eco_engine_miter
miter:     flatten
miter:     opt -full

[files]
src/btb_pkg.sv
src/btb_update_engine.sv
src/btb_update_engine_frozen.sv
src/eco_spec_model.sv
src/eco_engine_rows.sv
src/eco_engine_miter.sv
