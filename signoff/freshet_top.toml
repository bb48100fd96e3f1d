include = ["signoff/freshet_top.limits.toml", "signoff/freshet_top_common.toml", "signoff/freshet_top_$views.toml", "flow/top/bumps.toml"]
design = "design.json"
patience = 8

[vars]
variant = "shallow"
views = "built"
partition = "build/partition/results/asap7/freshet_partition/clocked"

[files]
synth = "build/top/results/asap7/freshet_top/$variant/1_2_yosys.v"
odb = "build/top/results/asap7/freshet_top/$variant/6_final.odb"
gds = "build/top/results/asap7/freshet_top/$variant/6_final.gds"

