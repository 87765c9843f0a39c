# Makes the functional constraints source the sign-off's port timing script, a file of the build machine
# expect: names a file
/^current_design/a source /opt/signoff/sdc.tcl
