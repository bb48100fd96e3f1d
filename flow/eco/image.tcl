read_db $::env(ECO_IMAGE_DB)

# the new registers and gates beside the slot number, highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name "eco1_*" -highlight 0
select -type Inst -name "u_core_registers/stall_age*" -highlight 0
select -type Inst -name "u_core_registers/slot_write_age*" -highlight 0
save_image -area {192 166 212 178} -width 1600 $::env(ECO_IMAGE)
