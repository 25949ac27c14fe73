# A descriptor bit beyond the last lane, as a constraint left over from a wider block would name it
set_false_path -from [get_ports {lkp_desc[768]}]
