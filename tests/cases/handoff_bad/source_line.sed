/^set_units /a source constraints/common.sdc
