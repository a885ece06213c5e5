# Vireo-RPU reference model
