# planted fault for scripts/check_sdc.tcl: the func constraints plus an exception on a register that does not exist
source constraints/func.sdc

set_false_path -hold -to [get_pins u_no_such_unit/no_such_register/D]
