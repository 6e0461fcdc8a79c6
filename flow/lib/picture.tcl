source $::env(SCRIPTS_DIR)/util.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set def $::env(OBJECTS_DIR)/$stage.def
write_def $def

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set picture [file normalize $::env(WORK_HOME)/$::env(DESIGN_NAME).png]
exec $::env(PYTHON_EXE) $::env(FLOW_LIB)/picture.py $def $picture {*}$lefs >@ stdout 2>@ stderr
puts "Layout picture: $picture"
