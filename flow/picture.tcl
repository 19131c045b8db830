# Layout picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 1.0 $::env(IMAGE_FILE)
puts "picture: wrote $::env(IMAGE_FILE)"
