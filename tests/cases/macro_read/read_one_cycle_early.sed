# the read register takes the macro output one cycle early, before the macro has read
# expect: macro-read: FAIL, the lane buffer's read timing is not proved
s/sram_read <= read_pending;/sram_read <= read_now;/
