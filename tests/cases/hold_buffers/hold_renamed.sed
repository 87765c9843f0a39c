# the hold buffers carry another name, so none is found though the repair logs report them
# expect: hold_buffers: FAIL: no cell is named hold\*, though the repair logs report [0-9]+ inserted
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- \)hold\([0-9]\)/\1delay\2/
