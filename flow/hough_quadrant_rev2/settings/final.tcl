# Partition hand-off settings

# Extraction rules are nominal. The slow and fast corners scale the
# extracted capacitance by the spread of the kit's other rule sets, as
# sign-off does.
set extraction_rules [file join [flow_env PLATFORM_DIR] rcx_patterns.rules]
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
