# Patched copy's design.json with absolute paths, or its source files
# tclsh flow/eco_design.tcl FOLDER          rewrites FOLDER/design.json
# tclsh flow/eco_design.tcl FOLDER files    prints its RTL files
package require json
package require json::write

lassign $argv folder action
set folder [file normalize $folder]
set channel [open $folder/design.json]
set text [read $channel]
close $channel
set design [json::json2dict $text]

proc absolute {folder path} {
    if {[file pathtype $path] eq "absolute"} {
        return $path
    }
    return [file join $folder $path]
}

if {$action eq "files"} {
    puts [join [lmap path [dict get $design files] {absolute $folder $path}] " "]
    exit 0
}

# Only the sources that the patch covers move into the copy. The
# specification and the flow settings stay those of the repository.
set files [lmap path [dict get $design files] {absolute $folder $path}]
set bench_files [lmap path [dict get $design bench files] {absolute $folder $path}]
set model [absolute $folder [dict get $design model]]

# The rest of the file stays as the patch left it, so the three entries are
# replaced in its text.
proc path_list {paths} {
    return [json::write array {*}[lmap path $paths {json::write string $path}]]
}
set edits [list \
    {("files":\s*)\[[^\]]*\]} [path_list $files] \
    {("bench":\s*\{[^\}]*?"files":\s*)\[[^\]]*\]} [path_list $bench_files] \
    {("model":\s*)"[^"]*"} [json::write string $model]]
foreach {pattern value} $edits {
    if {![regsub $pattern $text "\\1[string map {& \\& \\ \\\\} $value]" text]} {
        puts stderr "no match for $pattern in $folder/design.json"
        exit 1
    }
}
set channel [open $folder/design.json w]
puts -nonewline $channel $text
close $channel
puts "design.json in $folder names its sources by absolute path"
