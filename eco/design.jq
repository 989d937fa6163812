# design.json of the patched copy, with its paths taken from the project's
# root and the bench pointed at the copy's cases
.files |= map($dir + .)
| .bench.files |= map($dir + .)
| .bench.data |= map($dir + .)
| .bench.plusargs |= map(. + " +cases=" + $dir + "tests/cases")
| .spec = $dir + .spec
| .model = $dir + .model
| .flow.config = $dir + .flow.config
| .flow.sdc |= map($dir + .)
