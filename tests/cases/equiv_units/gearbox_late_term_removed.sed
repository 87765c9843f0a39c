# the gearbox gate loses its one-cycle-late term, so the word keeps each data word instead of returning to zero
# unit: gearbox
# expect: equiv-units: FAIL, gearbox \(release_1_1\) exit 1 \(not equivalent\)
/assign pack_clock_enable = /s/ | emit_last;/;/
