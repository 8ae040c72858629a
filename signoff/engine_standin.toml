# Stand-in run of bench, coverage and mutants with the cases of tests/cases/standin
# (make standin-function, tb/README.rst). As a configuration of its own it is not
# covered by the pending rows of honeyguide_dpd, which list the locked runs.
include = ["signoff/honeyguide_dpd.toml"]
name = "engine_standin"
