# Release 2.1's ECO scripts and patches

Release 2.1 was an ECO on release 2.0's routed database: the RTL and bench patches in `eco/`, the
functional and input hold ECO stages in `flow/`, their make rules in `mk/eco.mk`, the ECO sign-off
configuration `signoff/hbin_eco.toml`, the netlist comparison `scripts/eco_difference.py` and the
failure tests' inputs in `tests/cases/`. Release 3.0 and later are built from RTL and need none of
them, so they are kept here as they stood, outside the build and CI.

They run at commit 15f7458 (tag `v2.1`), in a checkout of that commit, where each file lies at the
path that it has below this folder and `make signoff` builds release 2.1 with them. They do not
run in this tree: their paths, the RTL they patch and the database they edit are release 2.0's.
