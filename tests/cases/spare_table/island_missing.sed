# every cell of the third island over the south pins is taken out of the layout
# expect: spare_table: FAIL: spare_shared2 is missing: none of its 16 cells is in the DEF
/^ *- spare_shared2_[a-z]*[0-9] [A-Z]/d
