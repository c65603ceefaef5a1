# ============================================================================
# psu_1g_func.sdc    Functional-mode constraints of the 1 GHz grade
# ============================================================================

# ============================================================================
# Mode
# ============================================================================

# Scan off: shift enable low and reset synchronisers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Clocks and interfaces
# ============================================================================

source [file join [file dirname [info script]] psu_1g_budgets.sdc]
