// Command line of the model
#include <cstring>
#include <iostream>
#include <stdexcept>

#include "scene.h"

int main(int argc, char **argv) {
  if (argc < 2) {
    std::cerr << "usage: tbd_model generate|check|predict|lanes|figures|figures-m1|figures-settled ...\n";
    return 2;
  }
  try {
    if (!std::strcmp(argv[1], "generate")) return tbd::generate_main(argc - 2, argv + 2);
    if (!std::strcmp(argv[1], "check")) return tbd::check_main(argc - 2, argv + 2);
    if (!std::strcmp(argv[1], "lanes")) return tbd::lanes_main(argc - 2, argv + 2);
    if (!std::strcmp(argv[1], "predict")) return tbd::predict_main(argc - 2, argv + 2);
    if (!std::strcmp(argv[1], "figures")) return tbd::figures_main(argc - 2, argv + 2);
    if (!std::strcmp(argv[1], "figures-m1")) return tbd::figures_m1_main(argc - 2, argv + 2);
    if (!std::strcmp(argv[1], "figures-settled")) return tbd::figures_settled_main(argc - 2, argv + 2);
  } catch (const std::exception &error) {
    std::cerr << "tbd_model: " << error.what() << "\n";
    return 1;
  }
  std::cerr << "tbd_model: unknown command " << argv[1] << "\n";
  return 2;
}
