# Bad input for the via check: a copy of a database with one cut layer at another resistance

read_db $::env(FAULT_DB)
[[ord::get_db_tech] findLayer $::env(FAULT_LAYER)] setResistance $::env(FAULT_OHMS)
write_db $::env(FAULT_OUT)
