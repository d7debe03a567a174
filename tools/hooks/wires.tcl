# Estimated wires follow the extraction rules that sign-off reads, so that repairs see the loads and delays that
# sign-off will find. The platform's wire values alone read long nets up to 0.5 ns faster than sign-off did.
set_extraction_rules_file -flow $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
