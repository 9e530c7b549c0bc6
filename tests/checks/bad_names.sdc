# A deliberately broken copy of the functional constraints: one exception names a
# register that does not exist. The placed-timing check must fail on it.
source [file join [file dirname [info script]] ../../constraints/func.sdc]
set_false_path -hold -from [get_cells u_core/no_such_register]
