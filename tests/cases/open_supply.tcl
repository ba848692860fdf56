source flow/config.tcl
source flow/domains.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db build/flow/pdn.odb

# one cell loses its VDD pin, so the count must stop the run
set inst [lindex [[ord::get_db_block] getInsts] 100]
[$inst findITerm VDD] disconnect
count_supplies
