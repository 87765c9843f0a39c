# Layout settings with signals allowed up to M8
# expect: routing layers: signal_layers run M2 to M8
s/"signal_layers": \["M2", "M7"\]/"signal_layers": ["M2", "M8"]/
