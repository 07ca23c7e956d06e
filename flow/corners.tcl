# Timing corners

# Read the slow and fast corners
# The register files have one typical view, which serves both corners
# under the derate that the constraints give it.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
