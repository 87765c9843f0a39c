# every LVT cell swapped for its SLVT twin
# expect: vt_share: FAIL: SLVT cells are [0-9.]+% of the instances, over 32.0%
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /
