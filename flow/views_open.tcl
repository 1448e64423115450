# Open the signed-off database for the hand-off views
source [file join [file dirname [info script]] setup.tcl]
set views $build/views
file mkdir $views
read_db $build/final.odb
source $flow_dir/rc.tcl
set block [ord::get_db_block]
