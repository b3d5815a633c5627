# Constraints of the timing views

# Copy the constraints without the port drivers. The model writer counts the
# clock port's driving cell into every arc, and the top level gives each port
# its own driver.
set source_path [lindex $argv 0]
set views_path [lindex $argv 1]
set handle [open $source_path]
set text [read $handle]
close $handle

# Keep whole commands, continued lines included
set kept {}
set dropped 0
set command {}
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command] || [string match {*\\} $line]} {
        continue
    }
    if {[regexp {^\s*set_driving_cell\M} $command]} {
        incr dropped
    } else {
        append kept $command
    }
    set command {}
}
if {$dropped == 0} {
    error "views_sdc: $source_path has no set_driving_cell to leave out"
}

# Write the copy for the functional mode
set handle [open $views_path w]
puts $handle "# Functional constraints of the timing views, without port drivers"
puts $handle "set ::SIGNOFF_MODE func"
foreach name {AON_PERIOD_PS EVENT_INPUT_DELAY_PS LEG_OUTPUT_DELAY_PS} {
    if {[info exists ::env($name)]} {
        puts $handle "set ::$name $::env($name)"
    }
}
puts -nonewline $handle [string trimright $kept]\n
close $handle
puts "views_sdc: wrote $views_path, $dropped set_driving_cell left out"
