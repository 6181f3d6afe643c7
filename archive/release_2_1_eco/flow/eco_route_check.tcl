source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# The check of one route attempt of an ECO stage, in a session of its own
# (eco_check_attempt in flow/eco_route.tcl): it reads the attempt's database
# and rewrites the attempt's touched nets and markers left.
set dir $::env(ECO_ROUTE_DIR)
set attempt $::env(ECO_ROUTE_ATTEMPT)
set stage $::env(ECO_ROUTE_STAGE)

read_db $dir/attempt$attempt.odb
file mkdir $build_dir/reports
eco_check_attempt $dir $stage $attempt
