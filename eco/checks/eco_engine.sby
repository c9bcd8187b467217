# ============================================================================
# eco_engine.sby : formal checks of the changed update engine
# ============================================================================

[tasks]
rows      table
invariant table
miter
direct

[options]
mode  bmc
table: depth 10
miter: depth 8
direct: depth 10

# abc and yices race on the miters. yices stalls on the entry compare where
# both sides of the new select are equal (over 28 minutes in step 7), and
# abc stalls in step 5 where the select is wrong.
[engines]
table:  smtbmc yices
miter:  abc bmc3
miter:  smtbmc yices
direct: abc bmc3
direct: smtbmc yices

[script]
rows:      read_slang --top eco_engine_rows btb_pkg.sv btb_update_engine.sv eco_spec_model.sv eco_engine_rows.sv
invariant: read_slang --top eco_engine_rows -D MARK_INVARIANT btb_pkg.sv btb_update_engine.sv eco_spec_model.sv eco_engine_rows.sv
miter:     read_slang --top eco_engine_miter btb_pkg.sv btb_update_engine.sv btb_update_engine_frozen.sv eco_spec_model.sv eco_engine_miter.sv
direct:    read_slang --top eco_engine_direct btb_pkg.sv btb_update_engine.sv btb_update_engine_direct.sv eco_engine_direct.sv
table:     prep -top eco_engine_rows
miter:     prep -top eco_engine_miter
miter:     flatten
miter:     opt -full
direct:    prep -top eco_engine_direct
direct:    flatten
direct:    opt -full

[files]
src/btb_pkg.sv
src/btb_update_engine.sv
src/btb_update_engine_frozen.sv
src/eco_spec_model.sv
src/eco_engine_rows.sv
src/eco_engine_miter.sv
src/btb_update_engine_direct.sv
src/eco_engine_direct.sv
