# the gearbox gate loses its one-cycle-late term, so the word keeps each data word instead of returning to zero
# expect: gating: .*u_gearbox\.u_pack_gate: closed gate: word is [0-9a-f]+, release 1\.1 gives 0
/assign pack_clock_enable = /s/ | emit_last;/;/
