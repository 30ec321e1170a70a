# Rochelle-IM reference model
