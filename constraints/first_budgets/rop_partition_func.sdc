# FUNCTIONAL MODE
# Sign-off times the functional mode with scan off. The flow leaves the scan enable free instead, so
# that the shift paths it builds get hold repair.
set_case_analysis 0 [get_ports scan_en]
