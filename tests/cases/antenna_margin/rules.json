{
 "drc_rules": {"Ant_a": 180.0, "Ant_b": 50.0, "Ant_c": 18.0, "Ant_d": 5.0, "Ant_e": 20000.0, "Ant_f": 500},
 "antenna_margin": {"limit_percent": 90,
                    "kit": {"Ant_a": 200.0, "Ant_b": 200.0, "Ant_c": 20.0, "Ant_d": 20.0, "Ant_e": 20000.0, "Ant_f": 500.0}}
}
