`verilator_config

// Writer signals that show a command meeting a record start
public_flat_rd -module "trace_writer" -var "command_valid"
public_flat_rd -module "trace_writer" -var "command"
public_flat_rd -module "trace_writer" -var "start"
public_flat_rd -module "trace_writer" -var "may_start"
public_flat_rd -module "trace_writer" -var "state"
