# the first instance's total power is not a number
# expect: power_parts: FAIL: .*instances.tsv:2: a power is not a number
2s/\t[^\t]*$/\tnone/
