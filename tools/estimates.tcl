# ============================================================================
# estimates.tcl : layout tool hook for rule-based wire estimates
# ============================================================================

# Placement and global-route estimates follow the extraction rules, so that
# they foretell the routed extraction. Read after the layer values, which
# would otherwise end the rules.
proc estimates_from_rules {rules_file} {
    set_extraction_rules_file $rules_file
}
