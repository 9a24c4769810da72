# Move the shapes of one LEF pin along x by a step in microns
$1 == "PIN" { inside = ($2 == pin) }
$1 == "END" && $2 == pin { inside = 0 }
inside && $1 == "RECT" {
    $2 = sprintf("%.3f", $2 + step)
    $4 = sprintf("%.3f", $4 + step)
    $0 = "        " $0
}
{ print }
