`verilator_config
// Cell and macro models are not the design's RTL
lint_off -file "*/checks/cells/cells.v"
lint_off -file "*/models/*"
lint_off -file "*/tests/unit/infra/*"
