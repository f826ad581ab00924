# laypnr settings of the placement stage, kept in the database for the later stages

# repairs keep a buffer at every port, sized but never taken into rebuilt logic, as sign-off asks
set_opt_config -keep_port_buffers 1
