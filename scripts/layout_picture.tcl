# openroad -no_splash -exit scripts/layout_picture.tcl, with PICTURE_DB and PICTURE_FILE set
read_db $::env(PICTURE_DB)

# the image is drawn by the gui, which runs offscreen here
set ::picture_command "save_image -width 900 $::env(PICTURE_FILE); exit"
gui::show $::picture_command false
