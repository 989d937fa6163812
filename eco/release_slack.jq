# worst slack of each mode and corner, over the setup-type checks (setup,
# recovery, output setup) and the hold-type ones (hold, removal, output hold)
[.checks.slack.items[]
 | (.name | split("/")) as [$check, $mode, $corner]
 | select($check | test("^(setup|recovery|output_setup|hold|removal|output_hold)$"))
 | {kind: (if ($check | test("hold|removal")) then "hold" else "setup" end),
    mode: $mode, corner: ($corner | split("_")[0]), slack: (.text | split(" ")[0] | tonumber)}]
| group_by([.kind, .mode, .corner])[]
| [.[0].kind, .[0].mode, .[0].corner, (map(.slack) | min)]
| @tsv
