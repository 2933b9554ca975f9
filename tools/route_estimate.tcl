# wire estimates from the extraction rules, from global routing on
set_extraction_rules_file $::env(RCX_RULES)
