# the rows from 200 up are taken out of the floorplan, so its core is smaller than the outline
# expect: utilization: FAIL: floorplan gives [0-9.]+% with the scan flip-flops and spare cells in the kept outline, not from [0-9.]+% to [0-9.]+%
/^ROW ROW_2[0-9][0-9][ _]/d
