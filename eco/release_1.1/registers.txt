# Registers that ECO 1 adds or whose data input it changes
u_control.u_split_alloc.refusal_full*
u_control.u_tile_ctrl.full_refusals*
u_control.u_export.ex_data[112]*
u_control.u_export.ex_data[113]*
u_control.u_export.ex_data[114]*
u_control.u_export.ex_data[115]*
u_control.u_export.ex_data[116]*
u_control.u_export.ex_data[117]*
u_control.u_export.ex_data[118]*
u_control.u_export.ex_data[119]*
