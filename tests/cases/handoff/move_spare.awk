# Moves one spare a placement site (0.48 um) east in a spare list or a spare stage's record: the first
# row of -v level=NAME where the file has a level column, else the first row
BEGIN { FS = OFS = "\t" }
/^#/ { print; next }
!header { for (i = 1; i <= NF; i++) column[$i] = i; header = 1; print; next }
!moved && (!("level" in column) || $column["level"] == level) {
    $column["x_um"] = sprintf("%.3f", $column["x_um"] + 0.48)
    moved = 1
}
{ print }
