# Layout picture without the power grid

save_image -resolution 0.08 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $out/${stage}.png
