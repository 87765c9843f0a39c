# the read register's gate is always open, which only costs power, and the workload never closes it
# expect: gating: .*u_buffer\.u_block_gate was never closed in the workload run
/assign block_clock_enable = /s/= .*;/= 1'b1;/
