# Wire estimates that foretell the extraction: the layout program's estimator
# takes the platform's extraction rules once they are set
set_extraction_rules_file $::env(RCX_RULES)
