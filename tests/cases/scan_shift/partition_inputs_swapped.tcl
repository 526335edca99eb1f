# Chains 4 and 5 enter slice 1 on each other's pins.
set slice [$block findInst u_slice1]
set first [$slice findITerm "scan_in\[0\]"]
set second [$slice findITerm "scan_in\[1\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
