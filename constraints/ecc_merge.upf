# ecc_merge power intent (IEEE 1801)

# Domains
create_power_domain PD_AO -include_scope
create_power_domain PD_SW -elements {u_channel_4 u_channel_5 u_channel_6 u_channel_7}

# Supply ports and nets
create_supply_port VDD_AO
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD_AO
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Domain supplies
# VDD_SW is switched by the PMIC outside the block, so PD_SW has no switch cell and takes the port as its primary supply.
set_domain_supply_net PD_AO -primary_power_net VDD_AO -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Supply states
add_port_state VDD_AO -state {on 0.70}
add_port_state VDD_SW -state {on 0.70} -state {off off}
add_port_state VSS -state {ground 0.00}

create_pst ecc_merge_pst -supplies {VDD_AO VDD_SW VSS}
add_pst_state running -pst ecc_merge_pst -state {on on ground}
add_pst_state parked -pst ecc_merge_pst -state {on off ground}

# Isolation
# Every output of channels 4 to 7 already passes a clamp in the RTL: an AND gate on VDD_AO that iso_en closes to 0.
# No cell may be added for it, so the strategy is declared without isolation. Inputs of PD_SW need none.
set_isolation iso_switched_outputs -domain PD_SW -applies_to outputs -no_isolation

# Level shifting
# Both rails run at the same voltage.
set_level_shifter no_shift_switched -domain PD_SW -applies_to both -no_shift
