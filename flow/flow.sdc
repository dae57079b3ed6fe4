# gemv_slice implementation constraints
source $::env(PROJECT_DIR)/constraints/func.sdc

# Free scan_en again, so that the flow also repairs hold on the shift paths. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
