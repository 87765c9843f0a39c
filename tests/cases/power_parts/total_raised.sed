# power_mw raised by 100 mW, so the parts no longer sum to it
# expect: power_parts: FAIL: parts sum to [0-9.]+ mW, the report's power_mw is [0-9.]+ mW
s/"power_mw": \([0-9]\)/"power_mw": 1\1/
