.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

===========
Layout runs
===========

Every run is at SS with 5% derates on cells and nets, 10% on the SRAM, 35 ps
of setup uncertainty, scan flops and clock gates in, and wires estimated from
placement. Hold, overflow and DRC are not reached before routing. The next
table lists the runs.

==== ======== ======== ========= ========= =========== ====== ======== ===== ============ =============================
run  level    commit   stage     WNS (ps)  TNS (ps)    hold   overflow DRC   cell area    record
==== ======== ======== ========= ========= =========== ====== ======== ===== ============ =============================
1    bank     ccadbab  placement -215.6    -258,061    --     --       --    3,094 um2    bank_place_taken_bits.rst
2    bank     8d1f9d3  placement -139.7    not read    --     --       --    not read     bank_place_taken_bits.rst
3    bank     d8b008b  placement -109.8    -6,266      --     --       --    not read     bank_place_taken_bits.rst
4    bank     d7d7753  placement -55.9     -4,427      --     --       --    3,308 um2    bank_place_taken_bits.rst
5    top      a6d375f  placement -102.1    -10,472     --     --       --    3,434 um2    top_place_spine.rst
==== ======== ======== ========= ========= =========== ====== ======== ===== ============ =============================

The pictures btb_bank_place.png and btb_top_place.png are of runs 4 and 5.
