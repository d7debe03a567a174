source flow/demod/libraries.tcl
read_db $::env(DEMOD_VIEW_DB)

# RESERVED LAYERS
# The partition routes on Metal1 to Metal5 over its whole outline, so the abstract blocks them all, also where
# this stage has drawn nothing yet. The obstructions live in this session only.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(DEMOD_LEF_OUT)
