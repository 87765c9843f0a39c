# the macro gate opens on writes alone, so reads lose their macro edge
# expect: gating: .*u_sram_(low|high)\.u_clock_gate: closed gate: ce_in is 1, release 1\.1 gives 0
/u_clock_gate (/,/);/s/\.ENA(enable)/.ENA(enable \& write)/
