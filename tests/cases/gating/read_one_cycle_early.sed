# the read register takes the macro output one cycle early, before the macro has read
# expect: gating: .*u_buffer\.u_block_gate: read after a disabled macro edge: sram_enable is 0, release 1\.1 gives 1
s/sram_read <= read_pending;/sram_read <= read_now;/
