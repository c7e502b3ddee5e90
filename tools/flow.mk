# The router's spelling of the flow settings that OpenROAD's variables do not hold, read by
# the layouts' flow configurations after their own settings.

# the tree builder's limit on skew, CTS_SKEW_LIMIT_PS, added to its arguments
CTS_TOOL_ARGS = $(if $(CTS_SKEW_LIMIT_PS),-max_skew $(CTS_SKEW_LIMIT_PS))
