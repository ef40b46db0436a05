source $::env(PROJECT_DIR)/constraints/func.sdc
