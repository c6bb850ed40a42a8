# Layout picture of a database, for the README and runs/

read_db $::env(IMAGE_ODB)
gui::show "source $::env(BLOCK_ROOT)/flow/layout_view.tcl" false
