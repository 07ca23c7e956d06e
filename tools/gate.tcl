# Global placement gate
# Run by tools/tools.mk under the run record, whose end checks decide the
# exit code.

# Read the slow corner and the placed database
foreach lib $env(GATE_LIBS) {
    read_liberty $lib
}
read_db $env(GATE_ODB)
source [file join $env(PLATFORM_DIR) setRC.tcl]

# Read the functional constraints
# A name that matches nothing stops the run under the no-guess switch.
read_sdc $env(GATE_SDC)

# Legalize a copy in memory, so that a macro in the way shows
detailed_placement

# End on the legal placement, the supplies and the timed ends
check_run -last {placement power_grid timed clocked}
