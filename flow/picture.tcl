# Layout picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw at the requested scale in um per pixel
set resolution 1.0
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
puts "picture: wrote $::env(IMAGE_FILE)"
