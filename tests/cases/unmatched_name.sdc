# A false path from an instance that the design does not have
set_false_path -from [get_cells no_such_register]
