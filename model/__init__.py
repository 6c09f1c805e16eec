# Segmenter reference models
